# The memory BIST select held in the functional mode: the gates of the units that BIST stops pass
# no clock, so the read-back finds endpoints on held clocks where flat timing of the mode finds none.
# expect: held_clock
$a\
set_case_analysis 1 [get_pins {u_mbist.bist_active$_*/Q}] ;# fault case: BIST select held in func
