# Port of a name, written plain or with the escaped brackets that some
# netlists give bit-blasted buses
proc find_bterm { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    set bterm [$block findBTerm [string map {[ \\[ ] \\]} $name]]
  }
  return $bterm
}

# Bits of one port, from its lowest index up
proc bus_bits { base } {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { $name eq $base } {
      lappend bits [list 0 $name]
    } elseif { [regexp [format {^%s\\?\[(\d+)\\?\]$} $base] $name -> index] } {
      lappend bits [list $index $name]
    }
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

