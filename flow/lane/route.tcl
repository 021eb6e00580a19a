set root [file normalize [file dirname [info script]]/../..]
set build $root/build/ieu_lane
if {[info exists ::env(LANE_BUILD)]} { set build [file normalize $::env(LANE_BUILD)] }
source $root/flow/common/procs.tcl

# kit views, slow and fast corners
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef} {
    read_lef $platform/lef/$lef
}
foreach {corner process} {slow SS fast FF} {
    set libraries($corner) [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_${process}_nldm_2*.lib*]]
    foreach file $libraries($corner) { read_liberty $file }
}
read_db $build/4_cts.odb

# both modes at both corners behind the built tree, the scenes first so that the SDC finds the mean clock arrival
set ::clock_tree_built 1
foreach mode {func shift} {
    set_mode $mode
    foreach corner {slow fast} {
        define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner)
    }
    read_sdc -mode $mode [flow_sdc ieu_lane $mode]
}
set_mode func
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
price_power

# the lane routes on M2 to M6 only, the top's M7 passes over it
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# congestion is judged first: global routing stops if any edge is left short of tracks
global_route -congestion_report_file $build/5_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage $build/5_1_groute

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10 -skip_buffer_removal
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 8 -hold_missed_only
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_2_groute.congestion.rpt

# fill every gap in the rows before detailed routing, so that the router sees the decaps' metal
filler_placement [concat {*}[lmap vt {L SL} {
    list DECAPx10_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt \
        FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}]]
global_connect
check_placement
check_supplies

# detailed routing only once timing is nearly met, within 2% of the period and with hold met
estimate_parasitics -global_routing
report_stage $build/5_2_groute
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup < -22.0 || $hold < 0.0} {
    error "timing at global route is not near enough for detailed routing: setup $setup ps, hold $hold ps"
}
detailed_route -output_drc $build/5_route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1

# the kit's LEF has no antenna rules, so this finds nothing and no diode is placed
check_antennas -report_file $build/5_route.antenna.rpt

# the database and DEF are written before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [get_lib_cells {TAPCELL_ASAP7_75t_L FILLER*_ASAP7_75t_L DECAP*_ASAP7_75t_L}] $build/final.v

# timing on extracted wires, one set of rules for both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_stage $build/5_route
foreach scene {func_slow func_fast shift_slow shift_fast} {
    report_check_types -scenes $scene -max_delay -min_delay -digits 1 >> $build/5_route.scenes.rpt
}
