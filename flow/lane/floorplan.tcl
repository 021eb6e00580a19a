set root [file normalize [file dirname [info script]]/../..]
set build $root/build/ieu_lane
if {[info exists ::env(LANE_BUILD)]} { set build [file normalize $::env(LANE_BUILD)] }
source $root/flow/common/procs.tcl
source $root/flow/common/grid.tcl
source $root/flow/common/scan.tcl

read_kit
read_verilog $build/1_synth.v
link_design ieu_lane
read_sdc [flow_sdc ieu_lane func]
source $platform/setRC.tcl

# planned cell area: the netlist with scan twins, and an allowance for all that the flow adds up to routing
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[scan_twin $master] ne "NULL"} { set master [scan_twin $master] }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set allowance 0.13
set utilization 0.54
set aspect 2.0

# tall core of whole rows and sites, an even row count so that mirrored copies keep the rails
set site_width 0.054
set row_height 0.27
set core [expr {$area * (1 + $allowance) / $utilization}]
set sites [expr {round(sqrt($core / $aspect) / $site_width)}]
set rows [expr {2 * round($core / ($sites * $site_width) / $row_height / 2)}]
set width [expr {$sites * $site_width}]
set height [expr {$rows * $row_height}]
set margin 1.08
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source $platform/openRoad/make_tracks.tcl

set report [open $build/2_floorplan.size.rpt w]
foreach {name value} [list cell_area_um2 $area allowance $allowance core_width_um $width core_height_um $height rows $rows \
                          planned_utilization [expr {$area * (1 + $allowance) / ($width * $height)}]] {
    puts $report "$name [format %.3f $value]"
}
close $report

# taps and endcaps
tapcell -distance 20 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# Pins on the west edge, facing the spine, north to south in the order of the data flow, but for the register-file
# address, which goes last: it crosses the lower half of the cluster to the south pins with 360 ps from the clock at
# 1.0 GHz (run 034). Moving the result, bypass and register-file groups down together overflowed the lower spines.
set dispatch [ports_in_order {disp_valid disp_opcode* disp_imm* disp_src1_* disp_src2_* disp_dst_* disp_rob* disp_credit}]
set control [ports_in_order {cfg_* flush_* core_rst_n}]
set wake [ports_in_order {wake_valid* wake_tag*}]
set test [ports_in_order {scan_en scan_in* scan_out*}]
set completion [ports_in_order {cmp_*}]
set register_data [ports_in_order {rf_rdata*}]
set result [ports_in_order {res_valid res_tag* res_data*}]
set partner [ports_in_order {issue_* partner_a_issue_* partner_b_issue_* partner_a_result* partner_b_result*}]
set bypass [ports_in_order {bypass_request_* bypass_data*}]
set register_address [ports_in_order {rf_raddr_valid* rf_raddr*}]

# the clock pin sits at mid-height in every copy, with a short gap either side
set die_height [expr {$height + 2 * $margin}]
set pin_layer M4
set middle [track_y $pin_layer [expr {$die_height / 2}]]
set pin_size {0.24 0.024}
place_pin -pin_name core_clk -layer $pin_layer -pin_size $pin_size -location [list [expr {[lindex $pin_size 0] / 2}] $middle]
place_pin_column $pin_layer $pin_size 2.0 [expr {$die_height - 2.0}] \
    [list $dispatch $control $wake $test $completion $register_data $result $partner $bypass $register_address] \
    [list [expr {$middle - 0.5}] [expr {$middle + 0.5}]]

# power grid, pins on the M6 straps
grid_supplies
define_pdn_grid -name lane -voltage_domains CORE -pins M6
grid_lane_layers lane
pdngen

# flops become scan twins before placement
scan_swap_flops scan_en
global_connect

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
