# Rows stop a halo short of every macro. The kit needs no tap cells.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# ROWS UNDER HARD BLOCKAGES
# cut_rows leaves rows under placement blockages, where fill would later put
# Metal1 into the keep-out, so each such row is split around the blockage.
# Rows that end within 1 um of it go too, or the vias on their rails would
# reach inside.
set block [ord::get_db_block]
set margin [ord::microns_to_dbu 1.0]
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    continue
  }
  set blocked [$blockage getBBox]
  set box [odb::Rect [expr { [$blocked xMin] - $margin }] [expr { [$blocked yMin] - $margin }] \
    [expr { [$blocked xMax] + $margin }] [expr { [$blocked yMax] + $margin }]]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax]
         || [$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax] } {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$row_box yMin]
    set left [expr { ([$box xMin] - [$row_box xMin]) / $site_width }]
    set right_x [expr { [$row_box xMin] + \
      (([$box xMax] - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width }]
    set right [expr { ([$row_box xMax] - $right_x) / $site_width }]
    set start [$row_box xMin]
    odb::dbRow_destroy $row
    if { $left > 0 } {
      odb::dbRow_create $block ${name}_w $site $start $y $orient HORIZONTAL $left $site_width
    }
    if { $right > 0 } {
      odb::dbRow_create $block ${name}_e $site $right_x $y $orient HORIZONTAL $right $site_width
    }
  }
}
