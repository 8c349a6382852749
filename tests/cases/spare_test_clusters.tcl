# INPUTS
# SPARE_CLUSTERS holds one x y pair in um for each cluster, SPARE_CLOCK the net of the spare flops'
# clock. The copy goes to SPARE_OUT as database, DEF and netlist, the netlist without the
# physical-only cells, as the sign-off's export writes it.
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clock [$block findNet $::env(SPARE_CLOCK)]
if {$clock eq "NULL"} {
    error "no net $::env(SPARE_CLOCK)"
}

# CLUSTER MIX
set gates {sg13g2_inv_2 sg13g2_inv_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1
    sg13g2_o21ai_1 sg13g2_xor2_1 sg13g2_xnor2_1 sg13g2_mux2_1}
set fanout 8

proc input_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
            lappend pins $iterm
        }
    }
    return $pins
}

# Ties of one value for a list of pins, at most fanout pins a tie
proc tie_pins {block cluster value pins start} {
    upvar fanout fanout db db
    set master [$db findMaster [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
    set output [expr {$value ? "L_HI" : "L_LO"}]
    set ties {}
    set index $start
    for {set first 0} {$first < [llength $pins]} {incr first $fanout} {
        set tie [odb::dbInst_create $block $master "spare_${cluster}_[expr {$value ? "tiehi" : "tielo"}]_$index"]
        set net [odb::dbNet_create $block "spare_${cluster}_tie_$index"]
        [$tie findITerm $output] connect $net
        foreach iterm [lrange $pins $first [expr {$first + $fanout - 1}]] {
            $iterm connect $net
        }
        lappend ties $tie
        incr index
    }
    return $ties
}

set number 0
foreach {x y} $::env(SPARE_CLUSTERS) {
    set cluster [format "c%02d" $number]
    set insts {}
    set low {}
    foreach master_name $gates {
        set name [regsub {_1$} [string range $master_name 7 end] {}]
        set inst [odb::dbInst_create $block [$db findMaster $master_name] "spare_${cluster}_$name"]
        lappend insts $inst
        set low [concat $low [input_pins $inst]]
    }
    set flop [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbp_1] "spare_${cluster}_flop"]
    lappend insts $flop
    foreach pin {D SCD SCE} {
        lappend low [$flop findITerm $pin]
    }
    [$flop findITerm CLK] connect $clock
    set ties [tie_pins $block $cluster 0 $low 0]
    set ties [concat $ties [tie_pins $block $cluster 1 [list [$flop findITerm RESET_B]] [llength $ties]]]

    # PLACEMENT
    # The cells stand in one row from (x, y), which is all the checks need.
    set left [expr {round($x * $dbu)}]
    set bottom [expr {round($y * $dbu)}]
    foreach inst [concat $insts $ties] {
        $inst setLocation $left $bottom
        $inst setPlacementStatus FIRM
        set left [expr {$left + [[$inst getMaster] getWidth]}]
    }
    puts "spare cluster $cluster: [llength $insts] cells and [llength $ties] ties at $x $y"
    incr number
}

# OUTPUTS
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
    set signals 0
    foreach mterm [$master getMTerms] {
        incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
        lappend physical [$master getName]
    }
}
file mkdir $::env(SPARE_OUT)
write_db $::env(SPARE_OUT)/spares.odb
write_def $::env(SPARE_OUT)/spares.def
write_verilog -remove_cells $physical $::env(SPARE_OUT)/spares.v
