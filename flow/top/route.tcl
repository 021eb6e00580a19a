set root [file normalize [file dirname [info script]]/../..]
set build $root/build/ieu
if {[info exists ::env(TOP_BUILD)]} { set build [file normalize $::env(TOP_BUILD)] }
source $root/flow/common/procs.tcl
source $root/flow/top/routing.tcl
source $root/flow/top/clock.tcl

# kit and lane views, slow and fast corners
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef} {
    read_lef $platform/lef/$lef
}
read_lef $::env(LANE_LEF)
foreach {corner process lane} [list slow SS $::env(LANE_LIB) fast FF $::env(LANE_FAST_LIB)] {
    set libraries($corner) [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_${process}_nldm_2*.lib*]]
    lappend libraries($corner) $lane
    foreach file $libraries($corner) { read_liberty $file }
}
read_db $build/4_cts.odb

# both modes at both corners behind the built tree
set ::clock_tree_built 1
foreach mode {func shift} {
    set_mode $mode
    foreach corner {slow fast} {
        define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner)
    }
    read_sdc -mode $mode [flow_sdc ieu $mode]
}
set_mode func
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7* ICG*DC_ASAP7*}

# signals on M2 to M7 and the clock on M4 to M7; M1 holds the cells' pins and rails, M8 and M9 only power
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# the trunk keeps its cells and wires through every repair
set trunk [get_cells {clock_root_buffer clock_foot_* clock_middle_* clock_tap_*}]
set_dont_touch $trunk

# Global routing leaves a few hundred gcell edges short near the east late-bypass copy, which detailed routing
# clears (run 036: 3.7% of the die above what detailed routing fills with ease, no marker after 137 s), so the
# route is taken with its overflow and detailed routing must end clean.
global_route -congestion_report_file $build/5_route.congestion.rpt -verbose -allow_congestion
estimate_parasitics -global_routing
foreach mode {func shift} {
    read_sdc -mode $mode [flow_sdc ieu $mode]
}
set_mode func
estimate_parasitics -global_routing
report_stage $build/5_1_groute

# Only hold is repaired on the global routes. Their estimate reads the long spine nets some 50 ps later than
# the extracted wires after detailed routing. Setup repair made on it lengthened those nets, and a design repair
# rebuffered 7,500 of them as long wires, so setup and limits are judged and repaired on the routed top.
global_route -start_incremental

# The lane taps again on the global routes. The global routes' estimate reads the top's registers some 60 to 85 ps
# and the lane pins some 20 ps later than the extracted wires do (runs 036 and 038), so the gap that it reads runs
# 39 to 60 ps above the real one. The lead given here keeps the lanes at or before the aim of 15 ps after the top's
# registers, and the ECO stage adds the stages that the extracted wires still ask for (floorplan chapter).
balance_lanes func_slow $::env(LANE_LIB) $build/5_route.balance.rpt \
    {global_route -end_incremental; estimate_parasitics -global_routing; global_route -start_incremental} 30.0

unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_port_hold 10 HB1xp67_ASAP7_75t_L
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_route.congestion.rpt

# fill every gap in the rows before detailed routing, so that the router sees the decaps' metal
filler_placement [concat {*}[lmap vt {L SL} {
    list DECAPx10_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt \
        FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}]]
global_connect
check_placement
check_supplies

# Detailed routing goes on unless hold misses by more than the ECO rounds can mend. The updated global routes of
# the clock nets can put a gated branch 30 ps late (-25.9 ps of hold here), which the routed wires did not keep
# (-3.5 ps).
estimate_parasitics -global_routing
report_stage $build/5_2_groute
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$hold < -50.0} {
    error "hold misses by more than the ECO mends on the global routes: $hold ps"
}
route_in_detail $build/5_route.drc.rpt

# the kit's LEF has no antenna rules, so this finds nothing and no diode is placed
check_antennas -report_file $build/5_route.antenna.rpt

# the database and DEF are written before extraction, which drops the router's patches
write_db $build/5_route.odb
write_def $build/5_route.def

# timing on the written SPEF, one set of rules for both corners; the mean clock arrival is taken again on it
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_route.spef
read_spef $build/5_route.spef
foreach mode {func shift} {
    read_sdc -mode $mode [flow_sdc ieu $mode]
}
set_mode func
read_spef $build/5_route.spef
report_stage $build/5_route
foreach scene {func_slow func_fast shift_slow shift_fast} {
    report_check_types -scenes $scene -max_delay -min_delay -digits 1 >> $build/5_route.scenes.rpt
}
