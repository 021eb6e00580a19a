set root [file normalize [file dirname [info script]]/../..]
set build $root/build/ieu
if {[info exists ::env(TOP_BUILD)]} { set build [file normalize $::env(TOP_BUILD)] }
source $root/flow/common/procs.tcl
source $root/flow/top/clock.tcl

# one corner a session, on the routed top and its extraction with the cuts' resistance
set corner $::env(CLOCK_CORNER)
set process [string toupper $corner]
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef} {
    read_lef $platform/lef/$lef
}
read_lef $::env(LANE_LEF)
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_${process}_nldm_2*.lib*]] {
    read_liberty $file
}
set lane_lib [file dirname $::env(LANE_LIB)]/ieu_lane_$corner.lib
read_liberty $lane_lib
read_db $build/final.odb
set ::clock_tree_built 1
read_spef $build/final.spef
read_sdc [flow_sdc ieu func]
read_spef $build/final.spef

# register arrivals midway between the early and the late edge, by the top's modules and the lanes
set scene [sta::cmd_scene]
set groups {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    set name [get_full_name $pin]
    set group [regsub -all {\[\d+\]} [lindex [split $name ./] 0] {[]}]
    dict lappend groups $group [pin_arrival $pin $scene]
}
set out [open $::env(CLOCK_REPORT) w]
puts $out [format "%-24s %6s %8s %8s %8s" group sinks min mean max]
set all {}
dict for {group times} $groups {
    lappend all {*}$times
    puts $out [format "%-24s %6d %8.1f %8.1f %8.1f" $group [llength $times] [tcl::mathfunc::min {*}$times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}
puts $out [format "%-24s %6d %8.1f %8.1f %8.1f" "top registers" [llength $all] [tcl::mathfunc::min {*}$all] \
    [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] [tcl::mathfunc::max {*}$all]]
set pins {}
set registers {}
foreach index {0 1 2 3 4 5 6 7} {
    set pin [get_pins u_lane$index/core_clk]
    set at [pin_arrival $pin $scene]
    lappend pins $at
    lappend registers [expr {$at + [lane_internal_latency $lane_lib [get_property $pin slew_max]]}]
}
puts $out [format "%-24s %6d %8.1f %8.1f %8.1f" "lane clock pins" 8 [tcl::mathfunc::min {*}$pins] \
    [expr {[tcl::mathop::+ {*}$pins] / 8.0}] [tcl::mathfunc::max {*}$pins]]
puts $out [format "%-24s %6d %8.1f %8.1f %8.1f" "lane registers (mean)" 8 [tcl::mathfunc::min {*}$registers] \
    [expr {[tcl::mathop::+ {*}$registers] / 8.0}] [tcl::mathfunc::max {*}$registers]]
lassign [lane_tree_paths $lane_lib [get_property [get_pins u_lane0/core_clk] slew_max]] early late
puts $out [format "inside a lane, from its view: earliest register %.1f ps, latest %.1f ps after the pin" $early $late]
lassign [lane_clock_gap $scene $lane_lib] gap top lane
puts $out [format "gap between the top's and the lanes' registers: %.1f ps" $gap]
with_output_to_variable text { report_clock_skew -digits 1 }
puts $out $text
close $out
