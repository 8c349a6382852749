# Timing views are written without driving cells, which would count into every arc.
set mode flow
set drivers 0
source [file join [file dirname [info script]] common.sdc]

# SCAN RESET BYPASS (1,066 MT/s grade)
# The lane's reset mux (lane_reset) passes the reset register in functional mode and, in test mode,
# rst_n itself to every register's reset pin: the scan reset bypass. With the test pins free, the
# view's rst_n arc counts that leg through the whole reset tree. No mode of the top times it: the
# functional and BIST modes hold test_mode at 0, and shift holds rst_n at 1. At 1,066 MT/s, where
# the top's reset path has no room for that pessimism, the view leaves out this one leg of this one
# mux. The test pins stay free, so that the scan_out arcs through the test_mode gates stay in the
# view and the top still times shift through it. The 1,000 MT/s grade's views stay as released.
proc scan_reset_bypass { register } {
    set nets [get_nets -of_objects [get_pins $register/Q]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set ref [get_property $cell ref_name]
            set name [get_property $pin lib_pin_name]
            if {[string match sg13g2_mux2_* $ref] && $name in {A0 A1}} {
                return [list $cell [dict get {A0 A1 A1 A0} $name]]
            }
            if {[regexp {^sg13g2_(buf|dlygate)} $ref]} {
                lappend nets {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            }
        }
    }
    error "no reset mux behind $register"
}

if {$speed_grade ne "1000"} {
    lassign [scan_reset_bypass {u_reset.rst_q$_DFF_P_}] reset_mux bypass_pin
    puts "scan reset bypass: [get_full_name $reset_mux] $bypass_pin -> X left out of the view"
    set_disable_timing -from $bypass_pin -to X $reset_mux
}
