set platform $::env(FLOW_HOME)/platforms/asap7

# kit views at the typical corner, where the drop is judged
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {LVT SLVT} {
    foreach name [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                      OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
    }
}
# The lane's timing view gives its outputs clock-to-output arcs without a register behind them, and the power
# engine then leaves every pin that those outputs reach without activity, even where the workload recorded it.
# The top reads the lane as its pins and their capacitance only.
if {[info exists ::env(IR_LANE_LEF)]} {
    read_lef $::env(IR_LANE_LEF)
    read_liberty $::env(IR_LANE_PINS_LIB)
}

read_def $::env(IR_DEF)
read_sdc $::env(IR_SDC)

# a routed level has its clock tree, so the clock pins see the tree's slews rather than ideal edges
if {$::env(IR_SPEF) ne ""} {
    set_propagated_clock [all_clocks]
    read_spef $::env(IR_SPEF)
    set wires "extracted"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set wires "estimated from placement"
}

# every pin of the level's cells, and the ports, whose activity a new scope must replace
set pins {}
foreach inst [get_cells *] {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {![$pin is_pwr_gnd]} { lappend pins $pin }
    }
}
set port_pins {}
foreach port [get_ports *] {
    lappend port_pins [sta::get_port_pin $port]
}

# A pin that the dump does not name is loaded at the clock's rate, two transitions a period. Registers change only
# at the rising edge and the testbench drives only at the falling edge, and the simulation has no delays, so no
# net can toggle faster.
set period [get_property [get_clocks core_clk] period]
set bound [expr {2.0 / [sta::time_ui_sta $period]}]

# activity of the sustained workload, one recorded scope at a time
set corner [sta::cmd_scene]
foreach {scope out} $::env(IR_RUNS) {
    # A scope missing from the dump leaves the last scope's activity in place, so every pin is cleared first.
    unset_power_activity -pins $pins
    foreach pin $port_pins {
        sta::unset_power_pin_activity $pin
    }
    read_vcd -scope $scope $::env(IR_VCD)

    set recorded 0
    set clocked 0
    set fastest 0.0
    set unrecorded {}
    foreach pin $pins {
        lassign [get_property $pin activity] density duty origin
        if {$origin eq "vcd"} {
            incr recorded
            set fastest [expr {max($fastest, $density)}]
        } elseif {$origin eq "clock"} {
            incr clocked
        } else {
            lappend unrecorded $pin
        }
    }
    set share [expr {100.0 * $recorded / max(1, [llength $pins])}]
    puts [format "activity: %s recorded on %d of %d pins (%.1f%%) and %d taken from the clock, the fastest recorded\
        at %.3f transitions a period" $scope $recorded [llength $pins] $share $clocked \
        [expr {$fastest * [sta::time_ui_sta $period]}]]
    if {$share < $::env(IR_MIN_ANNOTATED)} {
        error "power: only [format %.1f $share]% of the pins have activity from $scope"
    }
    if {$fastest > 1.001 * $bound} {
        error "power: a pin of $scope toggles faster than the clock, so the clock's rate bounds nothing"
    }
    if {[llength $unrecorded]} {
        set_power_activity -pins $unrecorded -activity 2.0 -duty 0.5
    }
    puts [format "activity: %s leaves %d pins unrecorded, loaded at 2 transitions a period" \
        $scope [llength $unrecorded]]

    # one line an instance, in watts
    set file [open $out w]
    set total 0.0
    foreach inst [get_cells *] {
        if {[get_property $inst is_macro]} continue
        set watts [lindex [sta::instance_power $inst $corner] 3]
        if {$watts > 0} {
            puts $file "[[sta::sta_to_db_inst $inst] getName]\t$watts"
            set total [expr {$total + $watts}]
        }
    }
    close $file
    puts [format "power: %s %.3f mW in the cells of %s, wires %s" $scope [expr {1e3 * $total}] \
        [[ord::get_db_block] getName] $wires]
}
