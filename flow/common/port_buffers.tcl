# PORT BUFFERS
# The global placer puts a port's buffer anywhere between the pin and the
# buffer's loads. A lane input buffer that lands a millimetre inside the
# lane leaves the pin on a long wire, whose load the lane's Liberty then
# gives the top and the PHY as pin capacitance (up to 0.21 pF). Each port
# buffer is moved to its pin here, before the repair buffers the long side
# behind it, and detailed placement legalizes it beside the pin.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] != 1 } {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if { ![regexp {^(input|output)\d+$} [$inst getName]] || [$inst isFixed] } {
    continue
  }
  set box [$bterm getBBox]
  set master [$inst getMaster]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2 }]
  set x [expr { max([$core xMin], min($x, [$core xMax] - [$master getWidth])) }]
  set y [expr { max([$core yMin], min($y, [$core yMax] - [$master getHeight])) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
utl::info FLW 910 "Moved $moved port buffers to their pins."
