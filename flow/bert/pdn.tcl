# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal2 runs over the whole die and carries the supply pins. TopMetal1
# stops at the lanes and feeds the top's rails. The lanes' abstracts leave
# TopMetal1 open for the top's signals, so it is blocked over them while the
# grid is built and opened again afterwards (post_pdn.tcl). Each TopMetal1
# pair stands 4 um apart, so that one pair fits the west strip and one the
# spine, and no strap ends part way over a lane.
set block [ord::get_db_block]
set ::lane_grid_blockages {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "lane" } {
    set box [$inst getBBox]
    lappend ::lane_grid_blockages [odb::dbObstruction_create $block \
      [[ord::get_db_tech] findLayer TopMetal1] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 1.8 -pitch 75.6 -offset 5.0
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

proc block_masters { pattern } {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] && [string match $pattern [$master getName]] } {
      lappend masters [$master getName]
    }
  }
  return [lsort -unique $masters]
}

# LANE GRID
# TopMetal2 lands on the lanes' TopMetal1 supply pins
define_pdn_grid -name lanes -macro -cells [block_masters lane] -grid_over_boundary
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# SRAM GRID
define_pdn_grid -name sram -macro -cells [block_masters RM_IHPSG13_*] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 25.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
