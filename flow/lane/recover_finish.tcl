set root [file normalize [file dirname [info script]]/../..]
set build $root/build/ieu_lane
if {[info exists ::env(LANE_BUILD)]} { set build [file normalize $::env(LANE_BUILD)] }
source $root/flow/common/procs.tcl

# the round that the recovery stage kept becomes the lane's final database, with its DEF, netlist and parasitics
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef} {
    read_lef $platform/lef/$lef
}
foreach {corner process} {slow SS fast FF} {
    set libraries($corner) [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_${process}_nldm_2*.lib*]]
    foreach file $libraries($corner) { read_liberty $file }
}
set file [open $build/7_recover.kept]
set kept [string trim [read $file]]
close $file
read_db $kept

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

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [get_lib_cells {TAPCELL_ASAP7_75t_L FILLER*_ASAP7_75t_L DECAP*_ASAP7_75t_L}] $build/final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_stage $build/7_recover
foreach scene {func_slow func_fast shift_slow shift_fast} {
    report_check_types -scenes $scene -max_delay -min_delay -digits 1 >> $build/7_recover.scenes.rpt
}
