set root [file normalize [file dirname [info script]]/../..]
set build $root/build/ieu_lane
if {[info exists ::env(LANE_BUILD)]} { set build [file normalize $::env(LANE_BUILD)] }
source $root/flow/common/procs.tcl
source $root/flow/common/downsize.tcl

# Power recovery on the routed lane. Cells larger than their paths need at 1.0 GHz are sized down on the extracted
# wires, with a setup margin kept at every path through them, then placed and their nets routed again. Leakage at
# TT is near zero, so no threshold voltage is changed. Rounds go on while one gives back area and keeps the margins.

foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef} {
    read_lef $platform/lef/$lef
}
foreach {corner process} {slow SS fast FF typical TT} {
    set libraries($corner) [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_${process}_nldm_2*.lib*]]
    foreach file $libraries($corner) { read_liberty $file }
}
read_db $build/final.odb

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
set fillers [concat {*}[lmap vt {L SL} {
    list DECAPx10_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt \
        FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}]]

# the setup margin kept at SS, in ps: the sign-off's extraction read the lane's worst path within a few ps of this
# one; hold is kept at FF as the lane's ECO keeps it
set setup_margin 12.0
if {[info exists ::env(RECOVER_SETUP_MARGIN)]} { set setup_margin $::env(RECOVER_SETUP_MARGIN) }
set hold_target 6.0

proc extracted {} {
    global platform build
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/7_recover.spef
    read_spef $build/7_recover.spef
    list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

# cell area stands in for the switched capacitance of the changed cells; the sign-off's power run gives the figure
proc cell_area {} {
    set area 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        incr area [expr {[$master getWidth] * [$master getHeight]}]
    }
    expr {$area / 1e6}
}

lassign [extracted] setup hold
set area [cell_area]
puts [format "recover: routed lane at setup %.1f ps, hold %.1f ps, cell area %.2f um2" $setup $hold $area]
set report [open $build/7_recover.rpt w]
puts $report [format "start: setup %.1f ps, hold %.1f ps, cell area %.2f um2" $setup $hold $area]
# Slack is given away only beyond the margin on each path, so a path that is short already is not touched. A round
# is kept if the worst setup slack stays within 3 ps of where it started (or of the margin, if it started above),
# and hold at FF stays at its target (or where it started, if under it).
set setup_floor [expr {min($setup, $setup_margin) - 3.0}]
set hold_floor [expr {min($hold, $hold_target)}]
set kept $build/final.odb
set stop "four rounds run"
for {set round 1} {$round <= 4} {incr round} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] { dict set masters [$inst getName] [$inst getMaster] }
    remove_fillers
    global_route -start_incremental
    set changed [downsize_cells $setup_margin [expr {$setup_floor + 0.5}] {*xp*_ASAP7* *x1p*_ASAP7*}]
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [$inst getMaster]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    set nets {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
            dict set nets [$net getName] $net
        }
    }
    dict for {name net} $nets { odb::dbWire_destroy [$net getWire] }
    global_route -end_incremental
    filler_placement $fillers
    global_connect
    check_placement
    detailed_route -output_drc $build/7_recover.drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 0
    lassign [extracted] new_setup new_hold
    set new_area [cell_area]
    set line [format "round %d: %d cells changed, %d nets routed again, setup %.1f ps, hold %.1f ps, cell area %.2f um2" \
        $round [llength $changed] [dict size $nets] $new_setup $new_hold $new_area]
    puts "recover: $line"
    puts $report $line
    if {$new_setup < $setup_floor || $new_hold < $hold_floor} {
        # the round broke a margin that the lane's sign-off needs: its database is not kept
        set stop "round $round missed setup or hold, so [file tail $kept] is kept"
        break
    }
    set kept $build/7_recover.round$round.odb
    write_db $kept
    if {[llength $changed] < 20 || $area - $new_area < 0.002 * $area} {
        set stop "round $round gave back less than 0.2% of the cell area"
        break
    }
    set area $new_area
}
puts $report "stop: $stop"
close $report
puts "recover: stop: $stop"
set file [open $build/7_recover.kept w]
puts $file $kept
close $file
