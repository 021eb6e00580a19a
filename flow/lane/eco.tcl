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
read_db $build/final.odb

# both modes at both corners on the routed wires, the scenes first so that the SDC finds the mean clock arrival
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
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
set_routing_layers -signal M2-M6 -clock M4-M6
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_eco.spef
read_spef $build/6_eco.spef

# The routed lane is left as it is unless it misses. Sign-off's extraction read the hold of an input port path
# 5.3 ps worse than this one (run 033), so hold is held to a few ps here.
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_target 6.0
puts "eco: routed lane at setup $setup ps, hold $hold ps"
if {$setup >= 0.0 && $hold >= $hold_target} {
    puts "eco: no violations, the routed database stays final"
    exit
}
report_checks -path_delay min_max -group_path_count 20 -digits 1 > $build/6_eco.before.rpt

# repair on the routed wires
set masters {}
foreach inst [[ord::get_db_block] getInsts] { dict set masters [$inst getName] [$inst getMaster] }
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 5 -skip_buffer_removal -skip_pin_swap
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin [expr {$hold_target + 2.0}] -hold_missed_only
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]

# new and resized cells move, the rest stay where the router left them
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [$inst getMaster]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_route -end_incremental

# fill again and route what changed
filler_placement [concat {*}[lmap vt {L SL} {
    list DECAPx10_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt \
        FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}]]
global_connect
check_placement
check_supplies
detailed_route -output_drc $build/6_eco.drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [get_lib_cells {TAPCELL_ASAP7_75t_L FILLER*_ASAP7_75t_L DECAP*_ASAP7_75t_L}] $build/final.v

# timing on the new wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_stage $build/6_eco
foreach scene {func_slow func_fast shift_slow shift_fast} {
    report_check_types -scenes $scene -max_delay -min_delay -digits 1 >> $build/6_eco.scenes.rpt
}
