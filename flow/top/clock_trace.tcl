set root [file normalize [file dirname [info script]]/../..]
set build $root/build/ieu
if {[info exists ::env(TOP_BUILD)]} { set build [file normalize $::env(TOP_BUILD)] }
source $root/flow/common/procs.tcl
source $root/flow/top/clock.tcl

# The lane balance of the routed top, taken apart: the gap between the top's registers and the lanes' registers as
# the route stage reads it (global routes and their estimate) and on the extracted wires, with the lane's own part
# from its view. The flat cluster clock figures give the same gap with the lanes' own wires.
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef} {
    read_lef $platform/lef/$lef
}
read_lef $::env(LANE_LEF)
set libraries [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_SS_nldm_2*.lib*]]
lappend libraries $::env(LANE_LIB)
foreach file $libraries { read_liberty $file }
read_db $build/final.odb

set_mode func
define_scene func_slow -mode func -liberty $libraries
set ::clock_tree_built 1
read_sdc -mode func [flow_sdc ieu func]
set_mode func
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

set out [open $build/clock_trace.rpt w]
proc trace {out label} {
    lassign [lane_clock_gap func_slow $::env(LANE_LIB)] gap top lane
    set pins {}
    set insides {}
    foreach index {0 1 2 3 4 5 6 7} {
        set pin [get_pins u_lane$index/core_clk]
        lappend pins [pin_arrival $pin func_slow]
        lappend insides [lane_internal_latency $::env(LANE_LIB) [get_property $pin slew_max]]
    }
    set pin [expr {[tcl::mathop::+ {*}$pins] / 8.0}]
    set inside [expr {[tcl::mathop::+ {*}$insides] / 8.0}]
    puts $out [format "%-34s top registers %6.1f ps, lane pins %6.1f ps, inside the lanes %6.1f ps, lane registers %6.1f ps, gap %6.1f ps" \
        $label $top $pin $inside $lane $gap]
}

global_route
estimate_parasitics -global_routing
trace $out "global routes, estimated"
read_spef $build/final.spef
trace $out "extracted wires"
close $out
puts [exec cat $build/clock_trace.rpt]
