set root [file normalize [file dirname [info script]]/../..]
set build $root/build/ieu_lane
if {[info exists ::env(LANE_BUILD)]} { set build [file normalize $::env(LANE_BUILD)] }
source $root/flow/common/procs.tcl
source $root/flow/common/scan.tcl

# kit views, slow and fast corners
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef} {
    read_lef $platform/lef/$lef
}
foreach {corner process} {slow SS fast FF} {
    set libraries($corner) [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_${process}_nldm_2*.lib*]]
    foreach file $libraries($corner) { read_liberty $file }
}
read_db $build/3_place.odb

# both modes at both corners, the scenes first, so that the SDC finds the mean clock arrival in each
foreach mode {func shift} {
    set_mode $mode
    foreach corner {slow fast} {
        define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner)
    }
    read_sdc -mode $mode [flow_sdc ieu_lane $mode]
}
set_mode func
source $platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
price_power

# every port meets a buffer of its own, near its pin
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
detailed_placement

# the tree is routed on M4 to M6, and M5 has far less resistance than the platform's clock estimate
set_wire_rc -clock -layer M5

# Skew is bounded because sign-off holds the port registers to 30 ps of the mean arrival. The tree is built
# without reading the data paths: at 1.0 GHz a timing-driven tree split its leaves for skew on purpose and took 597
# buffers against 373, for 0.10 mW more at the workload (run 036).
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -balance_levels -max_skew 25 -no_timing
report_cts -out_file $build/4_cts.tree.rpt

# port delays now count from the mean arrival of the built tree
set ::clock_tree_built 1
foreach mode {func shift} {
    read_sdc -mode $mode [flow_sdc ieu_lane $mode]
}
set_mode func

# chains in the order of the clock gates, lengths as placed
set chains [scan_order_by_gate {scan_in[%d]} {scan_out[%d]} 16]
scan_write_chains $build/4_cts.chains.txt $chains
estimate_parasitics -placement

# clock figures before repair
set report [open $build/4_cts.clock.rpt w]
foreach scene {func_slow func_fast} {
    with_output_to_variable text { report_clock_skew -scenes $scene -digits 1 }
    puts $report "$scene\n$text"
    with_output_to_variable text { report_clock_latency -scenes $scene -digits 1 }
    puts $report $text
    puts $report "$scene mean insertion [format %.1f [mean_clock_arrival core_clk $scene]] ps\n"
}
close $report

# repair in every scene
repair_design
repair_timing -setup -setup_margin 15 -skip_buffer_removal

# hold fails at FF where the input ports have a minimum delay of 0 against the mean arrival, and at the few chain
# links between two clock gates, where the derates count most of the tree against them. The margin covers the
# sign-off's reference register for the mean arrival, which can sit 5 ps from the flow's. The delay cells are freed
# for this, and only ends under the margin are padded.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 8 -hold_missed_only
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
detailed_placement
check_placement

# flow rules
global_connect
estimate_parasitics -placement
check_constraints
check_supplies

report_stage $build/4_cts
foreach scene {func_slow func_fast shift_slow shift_fast} {
    report_check_types -scenes $scene -max_delay -min_delay -digits 1 >> $build/4_cts.scenes.rpt
}
write_db $build/4_cts.odb
