set root [file normalize [file dirname [info script]]/../..]
set build $root/build/ieu
if {[info exists ::env(TOP_BUILD)]} { set build [file normalize $::env(TOP_BUILD)] }
source $root/flow/common/procs.tcl
source $root/flow/top/ports.tcl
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
read_db $build/4_place.odb

# both modes at both corners, the scenes first, so that the SDC finds the mean clock arrival in each
foreach mode {func shift} {
    set_mode $mode
    foreach corner {slow fast} {
        define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner)
    }
    read_sdc -mode $mode [flow_sdc ieu $mode]
}
set_mode func
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
# The DC clock gates need 60 to 75 ps of enable setup at SS, against 34 to 40 ps for the plain ones, and the flush
# copies' gates take their enable from the dispatch pins across the die.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7* ICG*DC_ASAP7*}
set_wire_rc -signal -layers {M4 M5}
set_wire_rc -clock -layer M5

# trunk geometry from the placed lanes: spine centres, lane clock pin heights, the base under them
set block [ord::get_db_block]
set lane_box {}
foreach index {0 1 2 3 4 5 6 7} {
    set box [[$block findInst u_lane$index] getBBox]
    dict set lane_box $index [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }]
}
set lane_master [[ord::get_db] findMaster ieu_lane]
set clock_pin_y {}
foreach mpin [[$lane_master findMTerm core_clk] getMPins] {
    foreach geometry [$mpin getGeometry] {
        set clock_pin_y [microns [expr {([$geometry yMin] + [$geometry yMax]) / 2}]]
    }
}
set upper_tap_y [expr {[lindex [dict get $lane_box 0] 1] + $clock_pin_y}]
set lower_tap_y [expr {[lindex [dict get $lane_box 2] 1] + $clock_pin_y}]
set middle_y [expr {($upper_tap_y + $lower_tap_y) / 2}]
set spine_x [dict create \
    west [expr {([lindex [dict get $lane_box 0] 2] + [lindex [dict get $lane_box 1] 0]) / 2}] \
    east [expr {([lindex [dict get $lane_box 4] 2] + [lindex [dict get $lane_box 5] 0]) / 2}]]
set foot_y [expr {[lindex [dict get $lane_box 2] 1] - 2.0}]
set root_x [expr {([dict get $spine_x west] + [dict get $spine_x east]) / 2}]
set root_y 2.0

# a trunk cell on the nearest legal site, fixed and kept
proc trunk_buffer {name master x y input output} {
    set block [ord::get_db_block]
    set row_height 0.27
    set site 0.054
    set core [$block getCoreArea]
    set low [microns [$core yMin]]
    set row [expr {round(($y - $low) / $row_height)}]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set width [microns [[$inst getMaster] getWidth]]
    set left [expr {[microns [$core xMin]] + round(($x - $width / 2 - [microns [$core xMin]]) / $site) * $site}]
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setLocation [dbu $left] [dbu [expr {$low + $row * $row_height}]]
    $inst setPlacementStatus FIRM
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# the root buffer and its trunk hang on the port net beside the top's registers and gates; lanes on their taps
set port_net [[$block findBTerm core_clk] getNet]
set root_net [clock_net clock_root]
foreach index {0 1 2 3 4 5 6 7} { [[$block findInst u_lane$index] findITerm core_clk] disconnect }
set trunk [list [trunk_buffer clock_root_buffer BUFx24_ASAP7_75t_L $root_x $root_y $port_net $root_net]]

# per spine: foot, a trunk up to the row channel, two taps at the lane pin heights, two lanes per tap
foreach side {west east} lanes {{0 1 2 3} {4 5 6 7}} {
    set x [dict get $spine_x $side]
    set trunk_net [clock_net clock_trunk_$side]
    set spine_net [clock_net clock_spine_$side]
    lappend trunk [trunk_buffer clock_foot_$side BUFx16f_ASAP7_75t_L $x $foot_y $root_net $trunk_net]
    lappend trunk [trunk_buffer clock_middle_$side BUFx16f_ASAP7_75t_L $x $middle_y $trunk_net $spine_net]
    foreach row {upper lower} y [list $upper_tap_y $lower_tap_y] pair [list [lrange $lanes 0 1] [lrange $lanes 2 3]] {
        set tap_net [clock_net clock_lanes_${side}_$row]
        lappend trunk [trunk_buffer clock_tap_${side}_$row BUFx12f_ASAP7_75t_L $x $y $spine_net $tap_net]
        foreach index $pair { [[$block findInst u_lane$index] findITerm core_clk] connect $tap_net }
    }
}
global_connect
detailed_placement
set_dont_touch [lmap inst $trunk { get_cells [$inst getName] }]
set_dont_touch [get_nets [concat clock_root [lmap net [$block getNets] {
    if {![string match clock_trunk_* [$net getName]] && ![string match clock_spine_* [$net getName]] &&
        ![string match clock_lanes_* [$net getName]]} continue
    $net getName
}]]]

set report [open $build/4_cts.trunk.rpt w]
foreach inst $trunk {
    lassign [$inst getLocation] x y
    puts $report [format "%-24s %-20s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}
close $report

# the register tree: the root buffer is one of its sinks, so that the registers are balanced against the trunk
# and the lanes' insertion delay from their views. Skew is bounded because sign-off holds the port registers to
# 30 ps of the mean arrival.
set_cts_config -skip_nets [concat clock_root [lmap net [$block getNets] {
    if {![regexp {^clock_(trunk|spine|lanes)_} [$net getName]]} continue
    $net getName
}]]
# A gate's registers can lie in both spines and up to the north edge (run 025: one repeater entry's 17 registers
# spread over 160 by 90 um, its gate in the base, and 340 ps of tree behind the gate), so gates are copied near
# their registers.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -max_skew 25 -clone_clock_gates
report_cts -out_file $build/4_cts.tree.rpt

# port delays now count from the mean arrival of the built tree, taken with its wires; the loads of the
# constraints need the estimate once more after them
set ::clock_tree_built 1
estimate_parasitics -placement
foreach mode {func shift} {
    read_sdc -mode $mode [flow_sdc ieu $mode]
}
set_mode func
estimate_parasitics -placement

# clock figures before repair: the registers alone, then with the lanes' registers behind their pins
set report [open $build/4_cts.clock.rpt w]
foreach scene {func_slow func_fast} {
    with_output_to_variable text { report_clock_skew -scenes $scene -digits 1 }
    puts $report "$scene\n$text"
    with_output_to_variable text { report_clock_latency -scenes $scene -digits 1 }
    puts $report $text
    with_output_to_variable text { report_clock_latency -scenes $scene -include_internal_latency -digits 1 }
    puts $report "with the lanes' insertion delay\n$text"
    puts $report "$scene mean insertion [format %.1f [mean_clock_arrival core_clk $scene]] ps\n"
}
close $report

# The lanes' registers switched 46 ps before the top's at SS on the routed top of run 025, and hold repair padded
# the paths between them, late outputs of the lanes among them. Delay stages at the lane taps close the gap to a
# lead of 15 ps (clock.tcl).
balance_lanes func_slow $::env(LANE_LIB) $build/4_cts.balance.rpt {estimate_parasitics -placement}

# Repair in every scene, with margins for routing. The routed top of run 026 read its long port paths 30 to 50 ps
# later than the placement's estimate, and the ECO's repair on routed wires mends little of that.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 60
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_port_hold 10 HB1xp67_ASAP7_75t_L
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
buffer_bare_ports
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
