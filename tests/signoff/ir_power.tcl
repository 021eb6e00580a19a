set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(IR_POWER_OUT)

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

# activity of the sustained workload on this level's netlist
read_vcd -scope $::env(IR_SCOPE) $::env(IR_VCD)
with_output_to_variable annotation { report_activity_annotation }
puts $annotation
regexp {vcd\s+(\d+)} $annotation -> annotated
regexp {unannotated\s+(\d+)} $annotation -> unannotated
set share [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
puts [format "activity annotated on %.1f%% of the pins" $share]
if {$share < $::env(IR_MIN_ANNOTATED)} {
    error "power: only [format %.1f $share]% of the pins have activity from the workload"
}

# one line an instance, in watts
set corner [sta::cmd_scene]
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
report_power
puts [format "power: %.3f mW in the cells of %s, wires %s" [expr {1e3 * $total}] [[ord::get_db_block] getName] $wires]
