# The top linked with its lanes, each lane instance with its own parasitics, for the scenes named
# in $corners. The netlists and parasitics come from the environment: TOP_NETLIST, LANE_NETLIST, and
# TOP_SPEF and LANE_SPEF with @CORNER@ (slow, fast) or @EXTRACTION@ (the extraction corner's name)
# in place of the corner. TOP_MODULE and LANE_COUNT name the top and its lanes (bert and 4 where unset).
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set corners $::env(CORNERS)

# LIBRARIES
# The layout flow's own copies come first, as both levels were built with them.
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
    set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
    set libs [list $platform/sg13g2_stdcell_$cell_corner.lib]
    foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
        set lib $platform/${macro}_$sram_corner.lib
        if {![file exists $lib]} {
            set lib $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
        }
        lappend libs $lib
    }
    foreach lib $libs {
        if {[llength $corners] > 1} {
            read_liberty -corner $corner $lib
        } else {
            read_liberty $lib
        }
    }
}

# NETLISTS
# The lane's netlist defines the module that the top instantiates once for each lane.
set top_module [expr {[info exists ::env(TOP_MODULE)] ? $::env(TOP_MODULE) : "bert"}]
set lane_count [expr {[info exists ::env(LANE_COUNT)] ? $::env(LANE_COUNT) : 4}]
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $top_module
set lanes [get_cells -filter "ref_name == lane" *]
if {[llength $lanes] != $lane_count} {
    error "the top holds [llength $lanes] lane instances, not $lane_count"
}

# PARASITICS
proc read_parasitics {} {
    foreach corner $::corners {
        set names [list @CORNER@ $corner @EXTRACTION@ [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]]
        set scene [expr {[llength $::corners] > 1 ? [list -corner $corner] : {}}]
        read_spef {*}$scene [string map $names $::env(TOP_SPEF)]
        foreach lane $::lanes {
            read_spef {*}$scene -path [get_full_name $lane] [string map $names $::env(LANE_SPEF)]
        }
    }
}
