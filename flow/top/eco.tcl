set root [file normalize [file dirname [info script]]/../..]
set build $root/build/ieu
if {[info exists ::env(TOP_BUILD)]} { set build [file normalize $::env(TOP_BUILD)] }
source $root/flow/common/procs.tcl
source $root/flow/top/routing.tcl
source $root/flow/common/downsize.tcl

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
# the rounds start from the routed top; the finish reads the best round's database
set finish [expr {[info exists ::env(ECO_FINISH)] && $::env(ECO_FINISH)}]
if {$finish} {
    set file [open $build/6_eco.best]
    read_db [string trim [read $file]]
    close $file
} else {
    read_db $build/5_route.odb
}

# both modes at both corners on the routed wires
set ::clock_tree_built 1
foreach mode {func shift} {
    set_mode $mode
    foreach corner {slow fast} {
        define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner)
    }
    read_sdc -mode $mode [flow_sdc ieu $mode]
}
set_mode func
source $platform/setRC.tcl
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_touch [get_cells {clock_root_buffer clock_foot_* clock_middle_* clock_tap_*}]
set fillers [concat {*}[lmap vt {L SL} {
    list DECAPx10_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt \
        FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}]]

# the database and DEF are written before extraction, which drops the router's patches
# Timing is read from a written SPEF: the extraction held in the session leaves the trunk's long wires at a third
# of their delay, and the routed top then reads 75 ps too good in setup. The SPEF comes from OpenROAD's extractor
# on the written DEF, with the platform's RC rules and cut resistances: the router's own extraction, without
# resistance in the cuts, read long nets lighter, so that run 022's worst path, disp_opcode[5] to the flush copy of
# u_lane0, passed the ECO at +25.1 ps and missed sign-off by 1.0 ps. On this SPEF the router's timer gives -1.0 ps.
# The mean clock arrival is taken again on the extracted wires, and the loads need the parasitics once more after it.
proc routed_slack {} {
    global platform build root
    write_db $build/final.odb
    write_def $build/final.def
    set extract_env [list EXTRACT_DEF=$build/final.def EXTRACT_SPEF=$build/final.spef EXTRACT_LEFS=$::env(LANE_LEF)]
    exec env {*}$extract_env openroad -no_splash -no_init -threads 8 -exit $root/flow/common/extract.tcl \
        > $build/6_eco.extract.log 2>@1
    read_spef $build/final.spef
    foreach mode {func shift} {
        read_sdc -mode $mode [flow_sdc ieu $mode]
    }
    set_mode func
    read_spef $build/final.spef
    list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
        [sta::max_slew_violation_count]
}

# the pins of a net, ports included, as a sorted list of names
proc net_pins {net} {
    set names [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    lsort [concat $names [lmap bterm [$net getBTerms] { $bterm getName }]]
}

# one round: repair on the extracted wires, new and resized cells move, the rest stay where the router left them
proc eco_round {} {
    global fillers build
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] { dict set masters [$inst getName] [$inst getMaster] }
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} { dict set pins [$net getName] [net_pins $net] }
    }
    remove_fillers
    global_route -start_incremental

    # The enable tree is repaired for slew once on the routed wires, with every other net held. Timing repair takes
    # the enable for a constant, and the tree's upper nets, which cross the die, reached 2.3 ns of slew there.
    if {$::enable_repair} {
        set tree {}
        set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            lappend tree [$net getName]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} continue
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
        set_dont_touch [get_nets *]
        unset_dont_touch [get_nets $tree]
        unset_case_analysis [get_ports scan_en]
        repair_design
        set_case_analysis 0 [get_ports scan_en]
        unset_dont_touch [get_nets *]
        set_dont_touch [get_nets {clock_root clock_trunk_* clock_spine_* clock_lanes_*}]
        set ::enable_repair 0
    }
    # With ECO_RECOVER=1 the first round also sizes down the cells whose paths leave more than 25 ps, as the lane's
    # recovery stage does. On the routed top of run 038 that took 11,306 cells and left -98.7 ps after the reroute,
    # against -27.0 ps without it, so it is off by default.
    if {$::recover_power} {
        set floor [expr {min(0.0, [sta::time_sta_ui [sta::worst_slack_cmd max]]) - 0.5}]
        set smaller [downsize_cells 25.0 $floor {*xp*_ASAP7* *x1p*_ASAP7*}]
        puts "eco: [llength $smaller] cells sized down"
        set ::recover_power 0
    }
    # Rerouted nets come back longer than their first routes: run 021 left two pins 1 to 14 ps over the slew limit
    # at SS. Limits are repaired on the extracted wires with 10% in hand, ahead of timing.
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin 20 -skip_pin_swap
    unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
    repair_port_hold 12 HB1xp67_ASAP7_75t_L
    set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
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

    # The nets of new and resized cells are routed again from their global routes, and so is every net whose pins
    # changed, since a buffer that repair removes hands its loads to its input net, whose old wire does not reach
    # them.
    set touched {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [$inst getMaster]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
            dict set touched [$net getName] $net
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set name [$net getName]
        if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} { dict set touched $name $net }
    }
    set changed [dict size $touched]
    foreach net [port_nets] {
        if {[$net getWire] ne "NULL"} { dict set touched [$net getName] $net }
    }
    dict for {name net} $touched { odb::dbWire_destroy [$net getWire] }
    puts "eco: $changed changed nets and [expr {[dict size $touched] - $changed}] port nets routed again"
    global_route -end_incremental
    filler_placement $fillers
    global_connect
    check_placement
    check_supplies

    # The port nets are routed again with the changed nets, since the router would leave them open (routing.tcl).
    # Only where markers stay after that is every signal net routed again from its global route, which closes but
    # moves the whole top's timing by up to 30 ps either way.
    if {[route_in_detail $build/6_eco.drc.rpt]} {
        foreach net [[ord::get_db_block] getNets] {
            if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        puts "eco: every net routed again"
        route_in_detail $build/6_eco.drc.rpt
    }
}

# Cells on late paths move to SLVT in place, which keeps every wire, since both flavours share one layout. The
# resizer's own Vt swap also added hold buffers and took their wires away, so the masters are swapped here.
proc swap_vt {target} {
    set swapped 0
    for {set pass 1} {$pass <= 5} {incr pass} {
        set cells {}
        foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $target] {
            foreach point [get_property $path points] {
                set iterm [sta::sta_to_db_pin [get_property $point pin]]
                if {$iterm eq "NULL"} continue
                set inst [$iterm getInst]
                if {[$inst isDoNotTouch] || [string match *clk* [$inst getName]]} continue
                if {[regsub {_L$} [[$inst getMaster] getName] {_SL} faster]} { dict set cells [$inst getName] [list $inst $faster] }
            }
        }
        if {![dict size $cells]} break
        dict for {name item} $cells {
            lassign $item inst faster
            $inst swapMaster [[ord::get_db] findMaster $faster]
        }
        incr swapped [dict size $cells]
    }
    puts "eco: $swapped cells swapped to SLVT"
}

# The router's timer reads the output ports some 55 ps stricter than the sign-off's (run 034), so the setup target
# is met slack on its reading; a higher target from the environment makes the rounds go on.
set setup_target 0.0
if {[info exists ::env(ECO_SETUP_TARGET)]} { set setup_target $::env(ECO_SETUP_TARGET) }

if {!$finish} {
    lassign [routed_slack] setup hold slew
    puts "eco: routed top at setup $setup ps, hold $hold ps, $slew pins over the slew limit"
    report_checks -path_delay min_max -group_path_count 20 -digits 1 > $build/6_eco.before.rpt

    # A round swaps the late cells to SLVT first, which keeps every wire, and is done if that meets every target.
    # Only hold, limits and what the swap leaves short take a repair, whose reroute moves the port paths by up to
    # 25 ps either way, since the port nets are routed again with it. Rounds stop once one gains under 1 ps on the
    # best so far, and the best is kept.
    set hold_target 6.0
    set round 0
    set enable_repair 1
    set recover_power [expr {[info exists ::env(ECO_RECOVER)] && $::env(ECO_RECOVER)}]
    set best_score -1e9
    set stop "four rounds run"
    while {$round < 4} {
        incr round
        if {$setup < $setup_target} {
            swap_vt [expr {$setup_target + 20}]
            lassign [routed_slack] setup hold slew
            puts "eco: round $round after the Vt swap at setup $setup ps, hold $hold ps, $slew pins over the slew limit"
        }
        set score [expr {min($setup - $setup_target, $hold - $hold_target) - ($slew > 0 ? 1000 : 0)}]
        if {$score >= 0 && !$enable_repair} {
            file copy -force $build/final.odb $build/6_eco.round$round.odb
            set best $build/6_eco.round$round.odb
            set stop "round $round met every target after its Vt swap, with no repair to route"
            break
        }
        eco_round
        lassign [routed_slack] setup hold slew
        puts "eco: round $round at setup $setup ps, hold $hold ps, $slew pins over the slew limit"
        set score [expr {min($setup - $setup_target, $hold - $hold_target) - ($slew > 0 ? 1000 : 0)}]
        file copy -force $build/final.odb $build/6_eco.round$round.odb
        set gain [expr {$score - $best_score}]
        if {$gain > 0} {
            set best_score $score
            set best $build/6_eco.round$round.odb
        }
        if {$score >= 0} {
            set stop "round $round met every target after its repair"
            break
        }
        if {$round > 1 && $gain < 1.0} {
            set stop "round $round gained under 1 ps on the best round"
            break
        }
    }
    puts "eco: stop: $stop; best round [file tail $best]"
    set file [open $build/6_eco.best w]
    puts $file $best
    close $file
    exit
}

# Each round is judged after its reroute, which can undo what its Vt swap gained: the last round of run 034 read
# +4.8 ps after its swap and -9.8 ps after its reroute. The kept round therefore gets one more swap, which keeps
# every wire.
lassign [routed_slack] setup hold slew
if {$setup < $setup_target} {
    swap_vt [expr {$setup_target + 20}]
    lassign [routed_slack] setup hold slew
}
puts "eco: final at setup $setup ps, hold $hold ps, $slew pins over the slew limit"
write_verilog -remove_cells [get_lib_cells {TAPCELL_ASAP7_75t_L FILLER*_ASAP7_75t_L DECAP*_ASAP7_75t_L}] $build/final.v
report_stage $build/6_eco
foreach scene {func_slow func_fast shift_slow shift_fast} {
    report_check_types -scenes $scene -max_delay -min_delay -digits 1 >> $build/6_eco.scenes.rpt
}
