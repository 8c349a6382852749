# CLUSTER MIX
# One cluster: the gates that a metal fix most often needs, one scan flop and
# the ties that hold their inputs. Outputs stay open.
set ::spare_gates {
  inv2 sg13g2_inv_2
  inv4 sg13g2_inv_4
  buf2 sg13g2_buf_2
  buf4 sg13g2_buf_4
  nand2 sg13g2_nand2_1
  nor2 sg13g2_nor2_1
  a21oi sg13g2_a21oi_1
  o21ai sg13g2_o21ai_1
  xor2 sg13g2_xor2_1
  xnor2 sg13g2_xnor2_1
  mux2 sg13g2_mux2_1
}
set ::spare_flop sg13g2_sdfrbp_1
set ::spare_flop_low {D SCD SCE}
set ::spare_flop_high {RESET_B}
set ::spare_tie_fanout 8 ;# the kit's fanout limit
set ::spare_clusters {}
set ::spare_plan {}

proc spare_dbu { microns } {
  return [ord::microns_to_dbu $microns]
}

proc spare_microns { dbu } {
  return [format %.3f [expr { $dbu / double([[ord::get_db_block] getDbUnitsPerMicron]) }]]
}

proc spare_input_pins { master } {
  set pins {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" } {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# BLOCKED AREA
# Macros with their halo, every placement blockage (the top's lane channels
# are soft ones), the keep-out and every cell that already stands fixed.
# The placement regions hold standard cells, so they count to the area
# that the grid covers, but no cluster stands in one.
proc spare_blocked_boxes { halo } {
  set block [ord::get_db_block]
  set boxes {}
  set margin [spare_dbu $halo]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { [[$inst getMaster] isBlock] } {
      lappend boxes [list [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
        [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]]
    } elseif { [$inst isFixed] } {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if { [info exists ::env(KEEPOUT_AREA)] } {
    lappend boxes [lmap value $::env(KEEPOUT_AREA) { spare_dbu $value }]
  }
  set ::spare_region_boxes {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend ::spare_region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# ROWS
# Row spans by row bottom, with each row's orientation, site width and height
proc spare_rows { } {
  set ::spare_row_spans {}
  set ::spare_row_orients {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend ::spare_row_spans [$box yMin] [list [$box xMin] [$box xMax]]
    dict set ::spare_row_orients [$box yMin] [$row getOrient]
    set ::spare_site [[$row getSite] getWidth]
    set ::spare_row_height [$box dy]
    set ::spare_site_origin [$box xMin]
  }
}

# Free spans of one row, less the blocked boxes that reach into it
proc spare_free_spans { y { regions 1 } } {
  set spans [dict get $::spare_row_spans $y]
  set top [expr { $y + $::spare_row_height }]
  foreach box [concat $::spare_blocked [expr { $regions ? $::spare_region_boxes : {} }]] {
    lassign $box x0 y0 x1 y1
    if { $y1 <= $y || $y0 >= $top } {
      continue
    }
    set cut {}
    foreach span $spans {
      lassign $span a b
      if { $x1 <= $a || $x0 >= $b } {
        lappend cut $span
        continue
      }
      if { $x0 > $a } {
        lappend cut [list $a $x0]
      }
      if { $x1 < $b } {
        lappend cut [list $x1 $b]
      }
    }
    set spans $cut
  }
  return $spans
}

proc spare_intersect { first second } {
  set spans {}
  foreach one $first {
    foreach other $second {
      set a [expr { max([lindex $one 0], [lindex $other 0]) }]
      set b [expr { min([lindex $one 1], [lindex $other 1]) }]
      if { $b > $a } {
        lappend spans [list $a $b]
      }
    }
  }
  return $spans
}

# SPOT
# The lower left corner, on the site grid, of the free block of two rows of
# the given width nearest to the target, within the given distance, that
# the area procedure allows. Empty if there is none.
proc spare_spot { x y width limit allowed } {
  set best ""
  set best_distance [expr { $limit + 1 }]
  set site $::spare_site
  foreach row_y [lsort -integer [dict keys $::spare_row_spans]] {
    set upper [expr { $row_y + $::spare_row_height }]
    if { abs($row_y - $y) > $limit || ![dict exists $::spare_row_spans $upper] } {
      continue
    }
    set spans [spare_intersect [spare_free_spans $row_y] [spare_free_spans $upper]]
    foreach span $spans {
      lassign $span a b
      set a [expr { $::spare_site_origin + (($a - $::spare_site_origin + $site - 1) / $site) * $site }]
      set b [expr { $::spare_site_origin + (($b - $::spare_site_origin) / $site) * $site }]
      if { $b - $a < $width } {
        continue
      }
      set left [expr { $x - $width / 2 }]
      set left [expr { min(max($left, $a), $b - $width) }]
      set left [expr { $::spare_site_origin + (($left - $::spare_site_origin) / $site) * $site }]
      if { $left < $a } {
        set left [expr { $left + $site }]
      }
      set distance [expr { abs($left + $width / 2 - $x) + abs($row_y - $y) }]
      if { $distance < $best_distance && [{*}$allowed $left $row_y [expr { $left + $width }] \
          [expr { $upper + $::spare_row_height }]] } {
        set best [list $left $row_y]
        set best_distance $distance
      }
    }
  }
  return $best
}

# A point of the standard-cell area: on a row and outside every blocked box
proc spare_free_point { x y } {
  foreach row_y [dict keys $::spare_row_spans] {
    if { $y < $row_y || $y >= $row_y + $::spare_row_height } {
      continue
    }
    foreach span [spare_free_spans $row_y 0] {
      if { $x >= [lindex $span 0] && $x < [lindex $span 1] } {
        return 1
      }
    }
  }
  return 0
}

proc spare_anywhere { x0 y0 x1 y1 } {
  return 1
}

# CLUSTER CONTENT
# Gates and flop with the tie of each input: every low input in turn, then
# every high one, on as many ties as keep each at the fanout limit.
proc spare_cluster_cells { id } {
  set db [ord::get_db]
  set cells [list [list "spare_${id}_flop" [$db findMaster $::spare_flop]]]
  foreach { kind name } $::spare_gates {
    lappend cells [list "spare_${id}_$kind" [$db findMaster $name]]
  }
  set low {}
  set high {}
  foreach pin $::spare_flop_low {
    lappend low [list "spare_${id}_flop" $pin]
  }
  foreach pin $::spare_flop_high {
    lappend high [list "spare_${id}_flop" $pin]
  }
  foreach cell [lrange $cells 1 end] {
    lassign $cell name master
    foreach pin [spare_input_pins $master] {
      lappend low [list $name $pin]
    }
  }
  set ties {}
  foreach { value pins master } [list lo $low sg13g2_tielo hi $high sg13g2_tiehi] {
    set count [expr { ([llength $pins] + $::spare_tie_fanout - 1) / $::spare_tie_fanout }]
    for { set index 0 } { $index < $count } { incr index } {
      set name "spare_${id}_tie${value}_$index"
      lappend ties [list $name [$db findMaster $master]]
      set first [expr { $index * $::spare_tie_fanout }]
      dict set ::spare_tie_loads $name [lrange $pins $first [expr { $first + $::spare_tie_fanout - 1 }]]
    }
  }
  return [concat [lrange $cells 0 0] $ties [lrange $cells 1 end]]
}

# Two rows of about equal width, each cell on the shorter one
proc spare_cluster_rows { cells } {
  set rows {{} {}}
  set widths {0 0}
  foreach cell $cells {
    set row [expr { [lindex $widths 0] <= [lindex $widths 1] ? 0 : 1 }]
    lset rows $row [concat [lindex $rows $row] [list $cell]]
    lset widths $row [expr { [lindex $widths $row] + [[lindex $cell 1] getWidth] }]
  }
  return [list $rows [tcl::mathfunc::max {*}$widths]]
}

proc spare_orient_name { orient } {
  return [dict get {R0 N MX FS MY FN R180 S} $orient]
}

# CLUSTER
# Built at the spot nearest to the target. Ties and gates are held from
# every repair, the flop only by its placement, since a held flop stops the
# tree builder.
proc spare_cluster { target region clock limit allowed } {
  set block [ord::get_db_block]
  set id [format c%02d [llength $::spare_clusters]]
  set cells [spare_cluster_cells $id]
  lassign [spare_cluster_rows $cells] rows width
  lassign $target x y
  set spot [spare_spot $x $y $width $limit $allowed]
  if { $spot eq "" } {
    return ""
  }
  lassign $spot left bottom

  foreach row $rows row_y [list $bottom [expr { $bottom + $::spare_row_height }]] {
    set orient [dict get $::spare_row_orients $row_y]
    set cell_x $left
    foreach cell $row {
      lassign $cell name master
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      lappend ::spare_plan [list $name [$master getName] [spare_microns $cell_x] [spare_microns $row_y] \
        [spare_orient_name $orient] $id]
      set cell_x [expr { $cell_x + [$master getWidth] }]
    }
  }
  lappend ::spare_blocked [list $left $bottom [expr { $left + $width }] \
    [expr { $bottom + 2 * $::spare_row_height }]]

  # TIES
  dict for { tie pins } $::spare_tie_loads {
    if { ![string match "spare_${id}_*" $tie] } {
      continue
    }
    set net [odb::dbNet_create $block "${tie}_net"]
    [[$block findInst $tie] findITerm [expr { [string match *tiehi* $tie] ? "L_HI" : "L_LO" }]] connect $net
    foreach pin $pins {
      lassign $pin name pin_name
      [[$block findInst $name] findITerm $pin_name] connect $net
    }
  }
  [[$block findInst "spare_${id}_flop"] findITerm CLK] connect $clock

  # A held cell's pins can no longer be connected, so the hold comes last
  foreach spare $::spare_plan {
    lassign $spare name master
    if { [lindex $spare end] eq $id && $master ne $::spare_flop } {
      [$block findInst $name] setDoNotTouch 1
    }
  }

  lappend ::spare_clusters [list $id [spare_microns $left] [spare_microns $bottom] $region [$clock getName]]
  return $id
}

# GRID
# The core cut into tiles of about the given pitch, a point at the middle
# of each
proc spare_grid { pitch } {
  set core [[ord::get_db_block] getCoreArea]
  set columns [expr { max(1, round([$core dx] / double([spare_dbu $pitch]))) }]
  set rows [expr { max(1, round([$core dy] / double([spare_dbu $pitch]))) }]
  set points {}
  for { set row 0 } { $row < $rows } { incr row } {
    for { set column 0 } { $column < $columns } { incr column } {
      lappend points [list [expr { [$core xMin] + (2 * $column + 1) * [$core dx] / (2 * $columns) }] \
        [expr { [$core yMin] + (2 * $row + 1) * [$core dy] / (2 * $rows) }]]
    }
  }
  return $points
}

# Mean placed location of the cells whose names match a pattern and none
# of the excluded ones
proc spare_module_centre { pattern { excluded {} } } {
  set x 0
  set y 0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [[$inst getMaster] isBlock] || ![string match $pattern $name] } {
      continue
    }
    set skip 0
    foreach other $excluded {
      if { [string match $other $name] } {
        set skip 1
      }
    }
    if { $skip } {
      continue
    }
    set box [$inst getBBox]
    incr x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    incr y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    incr count
  }
  if { !$count } {
    utl::error FLW 980 "No placed cells match $pattern for the spare clusters."
  }
  return [list [expr { $x / $count }] [expr { $y / $count }] $count]
}

# Each region takes the nearest grid point that no other region has taken
proc spare_move_to_regions { targets regions } {
  foreach { region pattern excluded } $regions {
    lassign [spare_module_centre $pattern $excluded] x y count
    set nearest -1
    set nearest_distance 0
    for { set index 0 } { $index < [llength $targets] } { incr index } {
      lassign [lindex $targets $index] tx ty name
      if { $name ne "grid" } {
        continue
      }
      set distance [expr { hypot($tx - $x, $ty - $y) }]
      if { $nearest < 0 || $distance < $nearest_distance } {
        set nearest $index
        set nearest_distance $distance
      }
    }
    lset targets $nearest [list $x $y $region]
    utl::info FLW 981 "Spare cluster moved [format %.0f [spare_microns $nearest_distance]] um to $region ($count cells)."
  }
  return $targets
}

# PLAN
# The areas that the clusters serve, every cluster with its corner, region
# and clock net, and every spare with its master, placed corner,
# orientation and cluster
proc spare_write_plan { file } {
  set channel [open $file w]
  puts $channel "# area x0 y0 x1 y1"
  foreach area $::spare_areas {
    puts $channel "area [join [lmap value $area { spare_microns $value }] { }]"
  }
  puts $channel "# cluster id x y region clock"
  foreach cluster $::spare_clusters {
    lassign $cluster id x y region clock
    puts $channel "cluster $id $x $y [string map {{ } _} $region] $clock"
  }
  puts $channel "# spare name master x y orient cluster"
  foreach spare $::spare_plan {
    puts $channel "spare [join $spare { }]"
  }
  close $channel
}

proc spare_report { level } {
  set area 0
  foreach spare $::spare_plan {
    set master [[ord::get_db] findMaster [lindex $spare 1]]
    set area [expr { $area + [$master getWidth] * double([$master getHeight]) }]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  utl::info FLW 982 [format "Placed %d spare cells in %d clusters of the %s, %.0f um2." \
    [llength $::spare_plan] [llength $::spare_clusters] $level [expr { $area / $dbu / $dbu }]]
  spare_write_plan $::env(RESULTS_DIR)/spare_plan.txt
}

# LANE
# Clusters on a grid over the standard-cell area: a grid point over a
# macro, its halo, a channel or the keep-out gets none, and the others take
# the free spot nearest to them. The register block, the compare and the map control each
# take the nearest grid cluster to the middle of their placed cells.
proc spare_cells_lane { pitch } {
  set block [ord::get_db_block]
  set ::spare_blocked [spare_blocked_boxes $::env(MACRO_HALO)]
  spare_rows
  set limit [spare_dbu [expr { $pitch / 3.0 }]]
  set width [lindex [spare_cluster_rows [spare_cluster_cells probe]] 1]
  set ::spare_tie_loads {}

  set targets {}
  foreach point [spare_grid $pitch] {
    lassign $point x y
    if { [spare_free_point $x $y] && [spare_spot $x $y $width $limit spare_anywhere] ne "" } {
      lappend targets [list $x $y grid]
    }
  }
  set targets [spare_move_to_regions $targets {
    {register block} u_regs.* {}
    compare u_compare.* {}
    {map control} u_map.* {u_map.g_bank*}
  }]

  set core [$block getCoreArea]
  set ::spare_areas [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
  set clock [[$block findBTerm clk] getNet]
  foreach target [lsort -index 1 -integer [lsort -index 0 -integer $targets]] {
    lassign $target x y region
    set distance [expr { $region eq "grid" ? $limit : [spare_dbu $pitch] }]
    if { [spare_cluster [list $x $y] $region $clock $distance spare_anywhere] eq "" } {
      utl::warn FLW 983 "No room for a spare cluster near ([spare_microns $x], [spare_microns $y])."
    }
  }
  spare_report lane
}

# TOP
# Clusters only in the north band above the lanes and in the spine east of
# them: at every grid point of the spine, whose lane port registers run its
# whole length, and at the grid points of the band whose square holds
# placed logic. Each cluster is
# named for the module with the most cells in its square. The control port,
# the sequencer, the sweep scheduler and the BIST control each take the
# nearest grid cluster if none is theirs.
proc spare_top_area { x0 y0 x1 y1 } {
  return [expr { $y0 >= $::spare_band_y || $x0 >= $::spare_spine_x }]
}

set ::spare_top_regions {
  u_control_slave {control port}
  u_control_bridge {control port}
  u_registers {control port}
  u_clock_reset {control port}
  u_sequencer sequencer
  u_sweep {sweep scheduler}
  u_mbist {BIST control}
  u_results {north band}
  u_port0 spine
  u_port1 spine
  u_port2 spine
  u_port3 spine
}

proc spare_top_region { counts x y } {
  set best ""
  set most 0
  dict for { module count } $counts {
    if { $count > $most && [dict exists $::spare_top_regions $module] } {
      set best [dict get $::spare_top_regions $module]
      set most $count
    }
  }
  if { $best ne "" } {
    return $best
  }
  return [expr { $y >= $::spare_band_y ? "north band" : "spine" }]
}

# The clock of a flop's domain: the control clock gate's output when its
# clock comes from that gate, through inferred gates and buffers, else clk.
proc spare_flop_domain { flop gate } {
  set net [[$flop findITerm CLK] getNet]
  for { set step 0 } { $net ne "NULL" && $step < 8 } { incr step } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { $inst eq $gate } {
      return control
    }
    set input [$inst findITerm CLK]
    if { $input eq "NULL" } {
      set input [$inst findITerm A]
    }
    if { $input eq "NULL" } {
      break
    }
    set net [$input getNet]
  }
  return core
}

proc spare_cells_top { pitch } {
  set block [ord::get_db_block]
  set ::spare_blocked [spare_blocked_boxes $::env(MACRO_HALO)]
  spare_rows
  set limit [spare_dbu [expr { $pitch / 3.0 }]]
  set width [lindex [spare_cluster_rows [spare_cluster_cells probe]] 1]
  set ::spare_tie_loads {}

  set ::spare_band_y 0
  set ::spare_spine_x 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "lane" } {
      set box [$inst getBBox]
      set ::spare_band_y [expr { max($::spare_band_y, [$box yMax] + [spare_dbu $::env(MACRO_HALO)]) }]
      set ::spare_spine_x [expr { max($::spare_spine_x, [$box xMax] + [spare_dbu $::env(MACRO_HALO)]) }]
    }
  }

  # Logic in each grid square, by module
  set step [spare_dbu $pitch]
  set core [$block getCoreArea]
  set ::spare_areas [list \
    [list [$core xMin] $::spare_band_y [$core xMax] [$core yMax]] \
    [list $::spare_spine_x [$core yMin] [$core xMax] $::spare_band_y]]
  set totals {}
  set modules {}
  set flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] ne "CORE" } {
      continue
    }
    lassign [$inst getLocation] x y
    if { [string match sg13g2_sdfrbp* [$master getName]] } {
      lappend flops [list $inst $x $y]
    }
    set key [list [expr { ($x - [$core xMin]) / $step }] [expr { ($y - [$core yMin]) / $step }]]
    dict incr totals $key
    set module [lindex [split [$inst getName] .] 0]
    if { [string match u_* $module] } {
      dict incr modules [list {*}$key $module]
    }
  }

  set targets {}
  set regions {}
  foreach point [spare_grid $pitch] {
    lassign $point x y
    set key [list [expr { ($x - [$core xMin]) / $step }] [expr { ($y - [$core yMin]) / $step }]]
    set spine [expr { $y < $::spare_band_y && $x + $step / 2 >= $::spare_spine_x }]
    set cells [expr { [dict exists $totals $key] ? [dict get $totals $key] : 0 }]
    if { !$spine && $cells < $::env(SPARE_MIN_CELLS) } {
      continue
    }
    if { [spare_spot $x $y $width $limit spare_top_area] eq "" } {
      continue
    }
    set counts {}
    dict for { entry count } $modules {
      if { [lrange $entry 0 1] eq $key } {
        dict set counts [lindex $entry 2] $count
      }
    }
    set region [spare_top_region $counts $x $y]
    lappend targets [list $x $y $region]
    lappend regions $region
  }

  # Regions left without a cluster take the nearest one
  set moves {}
  foreach { region patterns } {
    {control port} {u_control_slave.*}
    sequencer {u_sequencer.*}
    {sweep scheduler} {u_sweep.*}
    {BIST control} {u_mbist.*}
  } {
    if { $region ni $regions } {
      lappend moves $region $patterns {}
    }
  }
  set grid {}
  set named {}
  foreach target $targets {
    if { [lindex $target 2] in {{north band} spine} } {
      lappend grid [lreplace $target 2 2 grid]
    } else {
      lappend named $target
    }
  }
  set moved [spare_move_to_regions $grid $moves]
  set targets [concat $named [lmap target $moved {
    expr { [lindex $target 2] eq "grid" ? [lreplace $target 2 2 [expr { [lindex $target 1] >= $::spare_band_y ? "north band" : "spine" }]] : $target }
  }]]

  # Clocks
  set gate ""
  set core_clock [[$block findBTerm clk] getNet]
  foreach iterm [$core_clock getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] getName] eq "sg13g2_slgcp_1" && ![string match clockgate* [$inst getName]] } {
      set gate $inst
    }
  }
  if { $gate eq "" } {
    utl::error FLW 984 "No control clock gate on clk for the spare flops."
  }
  set control_clock [[$gate findITerm GCLK] getNet]

  foreach target [lsort -index 1 -integer [lsort -index 0 -integer $targets]] {
    lassign $target x y region
    # The domain of most of the eight nearest flops
    set nearest [lrange [lsort -real -index 0 [lmap flop $flops {
      list [expr { hypot([lindex $flop 1] - $x, [lindex $flop 2] - $y) }] [lindex $flop 0]
    }]] 0 7]
    set control 0
    foreach flop $nearest {
      if { [spare_flop_domain [lindex $flop 1] $gate] eq "control" } {
        incr control
      }
    }
    set clock [expr { $control > [llength $nearest] / 2 ? $control_clock : $core_clock }]
    set distance [expr { $region in {{north band} spine} ? $limit : [spare_dbu $pitch] }]
    if { [spare_cluster [list $x $y] $region $clock $distance spare_top_area] eq "" } {
      utl::warn FLW 983 "No room for a spare cluster near ([spare_microns $x], [spare_microns $y])."
    }
  }
  spare_report top
}
