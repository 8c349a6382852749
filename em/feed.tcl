if {[catch {

foreach lef $::env(EM_LEFS) { read_lef $lef }
read_def $::env(EM_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# LANDINGS
# Each via of the top's supply nets that lands on a lane, as its bottom metal in the lane's own
# coordinates, one file a lane.
set lanes [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(EM_BLOCK)} { continue }
  set inst
}]
if {$lanes eq {}} { error "no instance of $::env(EM_BLOCK) in $::env(EM_DEF)" }
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $lanes] {
  if {[$inst getOrient] ne "R0"} { error "[$inst getName] stands in [$inst getOrient], only R0 is handled" }
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  set file [open $::env(EM_OUT)/[$inst getName].feed w]
  puts $file "# net layer x0 y0 x1 y1 (um) cut cuts, from [$inst getName] at ([expr {$x / $dbu}], [expr {$y / $dbu}])"
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { continue }
    foreach wire [$net getSWires] {
      foreach shape [$wire getWires] {
        if {![$shape isVia]} { continue }
        set via [$shape getBlockVia]
        if {$via eq "NULL" || $via eq ""} { set via [$shape getTechVia] }
        set parts [$via getBoxes]
        set levels [lmap part $parts { [$part getTechLayer] getRoutingLevel }]
        set cut [lsearch -inline -all [lmap part $parts { [$part getTechLayer] getName }] $::env(EM_CUT)]
        if {$cut eq {}} { continue }
        lassign [$shape getViaXY] vx vy
        if {$vx < [$box xMin] || $vx > [$box xMax] || $vy < [$box yMin] || $vy > [$box yMax]} { continue }
        set bottom [lindex [lsort -integer [lsearch -all -inline -not $levels 0]] 0]
        foreach part $parts {
          set layer [$part getTechLayer]
          if {[$layer getRoutingLevel] != $bottom} { continue }
          puts $file [format "%s %s %.3f %.3f %.3f %.3f %s %d" [$net getName] [$layer getName] \
            [expr {($vx + [$part xMin] - $x) / $dbu}] [expr {($vy + [$part yMin] - $y) / $dbu}] \
            [expr {($vx + [$part xMax] - $x) / $dbu}] [expr {($vy + [$part yMax] - $y) / $dbu}] \
            $::env(EM_CUT) [llength $cut]]
          incr count
        }
      }
    }
  }
  close $file
  if {$count == 0} { error "no $::env(EM_CUT) via lands on [$inst getName]" }
  puts "EM feed [$inst getName] $count landings"
}

} error]} { puts "EM ERROR: $error"; exit 1 }
puts "EM FINISHED"
