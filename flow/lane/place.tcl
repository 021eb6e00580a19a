set root [file normalize [file dirname [info script]]/../..]
set build $root/build/ieu_lane
if {[info exists ::env(LANE_BUILD)]} { set build [file normalize $::env(LANE_BUILD)] }
source $root/flow/common/procs.tcl
source $root/flow/common/scan.tcl

read_kit
read_db $build/2_floorplan.odb
read_sdc [flow_sdc ieu_lane func]
source $platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
price_power

# first placement, for the scan chains
set density 0.64
global_placement -timing_driven -routability_driven -density $density

# chains stitched by place, at most 300 flops each, on the lane's 16 port pairs
set chains [scan_stitch {scan_in[%d]} {scan_out[%d]} 16 300 2.7]
scan_write_chains $build/3_place.chains.txt $chains
scan_buffer_enable scan_en 24
global_connect

# placement with the chains, then repair at the slow corner
global_placement -incremental -timing_driven -routability_driven -density $density
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# flow rules
global_connect
estimate_parasitics -placement
check_constraints
check_supplies
check_macros 0

report_stage $build/3_place
write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog -remove_cells TAPCELL_ASAP7_75t_L $build/3_place.v
write_abstract_lef -bloat_occupied_layers $build/ieu_lane.lef
