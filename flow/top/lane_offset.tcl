# The lanes' clock against the top's registers on the flat cluster at SS, in the ECO: the routed top's netlist
# and extraction with the lane's netlist and extraction in each copy, under the hand-off constraints, as the cluster
# clock figures time the finished cluster. The offset is the top registers' mean less the lane registers' mean, each
# register taken midway between its early and late rising edge, so it is negative where the lanes switch later.
# Inputs by environment: OFFSET_NETLIST, OFFSET_SPEF and OFFSET_SDC (the top's), LANE_NETLIST and LANE_SPEF; the
# result goes to OFFSET_OUT. The session links the netlists as they are, with no layout database, so that each lane
# copy keeps its own instance path for the lane's extraction.
foreach name [list $::env(OFFSET_NETLIST) $::env(OFFSET_SPEF) $::env(OFFSET_SDC) $::env(LANE_NETLIST) $::env(LANE_SPEF)] {
    if {![file readable $name]} { error "lane offset: missing $name" }
}
set platform $::env(FLOW_HOME)/platforms/asap7
set kit [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_SS_nldm_2*.lib*]]
if {[llength $kit] != 10} { error "lane offset: expected ten kit views at SS, found [llength $kit]" }
foreach file $kit { read_liberty $file }

read_verilog $::env(LANE_NETLIST)
read_verilog $::env(OFFSET_NETLIST)
link_design ieu
foreach index {0 1 2 3 4 5 6 7} {
    read_spef -path u_lane$index $::env(LANE_SPEF)
}
read_spef $::env(OFFSET_SPEF)
set ::clock_tree_built 1
read_sdc $::env(OFFSET_SDC)
set_propagated_clock [all_clocks]

set sums {}
set counts {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set group [expr {[regexp {^u_lane\d/} [get_full_name $pin]] ? "lanes" : "top"}]
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "lane offset: no rising core_clk arrival at [get_full_name $pin]"
    }
    dict set sums $group [expr {[expr {[dict exists $sums $group] ? [dict get $sums $group] : 0.0}] + ($early + $late) / 2.0}]
    dict incr counts $group
}
foreach group {top lanes} {
    if {![dict exists $counts $group]} { error "lane offset: no $group registers" }
    set mean($group) [expr {[dict get $sums $group] / [dict get $counts $group]}]
}
set out [open $::env(OFFSET_OUT) w]
puts $out [format "top %d %.3f" [dict get $counts top] $mean(top)]
puts $out [format "lanes %d %.3f" [dict get $counts lanes] $mean(lanes)]
puts $out [format "offset %.3f" [expr {$mean(top) - $mean(lanes)}]]
close $out
puts [format "lane offset: top registers %.1f ps, lane registers %.1f ps, offset %.1f ps" \
    $mean(top) $mean(lanes) [expr {$mean(top) - $mean(lanes)}]]
