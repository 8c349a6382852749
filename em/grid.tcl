if {[catch {

# LAYOUT
foreach lef $::env(EM_LEFS) { read_lef $lef }
read_def $::env(EM_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $::env(EM_NET)]
if {$net eq "NULL" || $net eq ""} { error "no net $::env(EM_NET) in $::env(EM_DEF)" }
set dbu [$block getDbUnitsPerMicron]

# INSTANCE POWER
# Each row of the power run's instance table, plus each hardened block's own run, which the top's
# table leaves out since the block's Liberty carries no power.
set watts [dict create]
set table [open $::env(EM_POWER)]
set header [gets $table]
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  error "$::env(EM_POWER): unexpected header '$header'"
}
set row 1
while {[gets $table line] >= 0} {
  incr row
  set fields [split $line "\t"]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    error "$::env(EM_POWER):$row: cannot read '$line'"
  }
  dict set watts [lindex $fields 0] [lindex $fields 5]
}
close $table
set blocks [dict create {*}$::env(EM_BLOCKS)]

set total 0.0
set found 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $watts $name]} { error "instance $name has no row in $::env(EM_POWER)" }
  set power [dict get $watts $name]
  set master [[$inst getMaster] getName]
  if {[dict exists $blocks $master]} { set power [expr {$power + [dict get $blocks $master]}] }
  if {$power > 0} { set_pdnsim_inst_power -inst [$inst getName] -power $power }
  set total [expr {$total + $power}]
  incr found
}
if {$found != [dict size $watts]} {
  error "$::env(EM_POWER) has [dict size $watts] instances, the layout $found"
}
puts "EM power [format %.4f [expr {$total * 1e3}]] mW in $found instances"

# SUPPLIES
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage $::env(EM_VOLTS) }
  if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}

# FEED
# With a feed file, the net's pins give way to the listed boxes: the solver takes a net's pins as its
# sources. The lane's pins lie on its own straps, so its grid keeps every shape without them.
if {$::env(EM_FEED) ne ""} {
  set boxes {}
  set feed [open $::env(EM_FEED)]
  set row 0
  while {[gets $feed line] >= 0} {
    incr row
    if {[string match "#*" $line] || [string trim $line] eq ""} { continue }
    if {[llength $line] != 8 || [$tech findLayer [lindex $line 1]] eq "NULL"} {
      error "$::env(EM_FEED):$row: cannot read '$line'"
    }
    if {[lindex $line 0] eq $::env(EM_NET)} { lappend boxes [lrange $line 1 end] }
  }
  close $feed
  set landings [open $::env(EM_OUT)/$::env(EM_NET).feed.tsv w]
  puts $landings "layer\tx0\ty0\tx1\ty1\tcut\tcuts"
  foreach box $boxes { puts $landings [join $box \t] }
  close $landings
  if {$boxes eq {}} { error "$::env(EM_FEED) has no feed for $::env(EM_NET)" }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] { odb::dbBPin_destroy $pin }
  }
  set port [lindex [$net getBTerms] 0]
  set pin [odb::dbBPin_create $port]
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    odb::dbBox_create $pin [$tech findLayer $layer] {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
  }
  $pin setPlacementStatus FIRM
  puts "EM feed [llength $boxes] boxes on [lsort -unique [lmap box $boxes {lindex $box 0}]]"
} else {
  set count 0
  foreach port [$net getBTerms] { foreach pin [$port getBPins] { incr count [llength [$pin getBoxes]] } }
  puts "EM feed $count pin shapes"
}

# SHAPES
# Every wire and via of the net, and the supply pins of the cells and macros on it, in um.
set shapes [open $::env(EM_OUT)/$::env(EM_NET).shapes.tsv w]
puts $shapes "kind\tlayer\tcut\tupper\tcuts\tx0\ty0\tx1\ty1\towner"
proc um {value} { return [format %.3f [expr {$value / double($::dbu)}]] }
foreach wire [$net getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia]} {
      set via [$box getBlockVia]
      if {$via eq "NULL" || $via eq ""} { set via [$box getTechVia] }
      set layers {}
      set cut ""
      set cuts 0
      foreach part [$via getBoxes] {
        set layer [$part getTechLayer]
        if {[$layer getType] eq "CUT"} {
          set cut [$layer getName]
          incr cuts
        } else {
          lappend layers [$layer getRoutingLevel] [$layer getName]
        }
      }
      set layers [lsort -integer -stride 2 -unique $layers]
      puts $shapes "via\t[lindex $layers 1]\t$cut\t[lindex $layers end]\t$cuts\t[um [$box xMin]]\t[um [$box yMin]]\t[um [$box xMax]]\t[um [$box yMax]]\t[$via getName]"
    } else {
      puts $shapes "wire\t[[$box getTechLayer] getName]\t-\t-\t0\t[um [$box xMin]]\t[um [$box yMin]]\t[um [$box xMax]]\t[um [$box yMax]]\t-"
    }
  }
}
foreach iterm [$net getITerms] {
  set inst [$iterm getInst]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    puts $shapes "$kind\t[$layer getName]\t-\t-\t0\t[um [$rect xMin]]\t[um [$rect yMin]]\t[um [$rect xMax]]\t[um [$rect yMax]]\t[$inst getName]"
  }
}
close $shapes

# SOLVE
analyze_power_grid -net $::env(EM_NET) -voltage_file $::env(EM_OUT)/$::env(EM_NET).voltage.csv \
  -enable_em -em_outfile $::env(EM_OUT)/$::env(EM_NET).current.csv

} error]} { puts "EM ERROR: $error"; exit 1 }
puts "EM FINISHED"
