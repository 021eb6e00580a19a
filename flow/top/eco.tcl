set root [file normalize [file dirname [info script]]/../..]
set build $root/build/ieu
if {[info exists ::env(TOP_BUILD)]} { set build [file normalize $::env(TOP_BUILD)] }
source $root/flow/common/procs.tcl
source $root/flow/top/routing.tcl
source $root/flow/common/downsize.tcl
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
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7* ICG*DC_ASAP7*}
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

# The lanes' clock against the top's registers on the flat cluster, as the cluster clock figures read it, from the
# extraction that routed_slack has just written (flow/top/lane_offset.tcl, in a session of its own). Each call's
# netlist and log stay in 6_eco.lanes. Returns the top registers' mean less the lanes', in ps, and both means.
set lane_offset_calls 0
proc flat_lane_offset {} {
    global build root
    set dir $build/6_eco.lanes
    file mkdir $dir
    set call [incr ::lane_offset_calls]
    write_verilog -remove_cells [get_lib_cells {TAPCELL_ASAP7_75t_L FILLER*_ASAP7_75t_L DECAP*_ASAP7_75t_L}] $dir/top.v
    set offset_env [list OFFSET_NETLIST=$dir/top.v OFFSET_SPEF=$build/final.spef OFFSET_SDC=$::env(LANE_OFFSET_SDC) \
        OFFSET_OUT=$dir/offset.$call.txt LANE_NETLIST=$::env(LANE_NETLIST) LANE_SPEF=$::env(LANE_SPEF)]
    exec env {*}$offset_env {*}$::env(FLAT_SESSION) $root/flow/top/lane_offset.tcl > $dir/offset.$call.log 2>@1
    set file [open $dir/offset.$call.txt]
    set text [read $file]
    close $file
    if {![regexp -line {^top \d+ ([-\d.]+)$} $text -> top] || ![regexp -line {^lanes \d+ ([-\d.]+)$} $text -> lanes] ||
        ![regexp -line {^offset ([-\d.]+)$} $text -> offset]} {
        error "eco: no offset in $dir/offset.$call.txt"
    }
    list $offset $top $lanes
}

# Whole delay stages of about 16 ps due at the lane taps: one for each whole stage by which the lanes switch earlier
# than the aim of 15 ps after the top's registers, the first from half a stage on. Stages are not taken out.
proc lane_stages_due {label} {
    set aim -15.0
    lassign [flat_lane_offset] gap top lanes
    set due [expr {$gap - $aim < 8.0 ? 0 : int(($gap - $aim + 8.0) / 16.0)}]
    puts [format "eco: lanes' clock on the flat cluster %s: top registers %.1f ps, lane registers %.1f ps, lanes %.1f ps after the top against an aim of %.1f ps; %d stages to add" \
        $label $top $lanes [expr {-$gap}] [expr {-$aim}] $due]
    return $due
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
    if {$::lane_stages_due > 0} {
        for {set stage 0} {$stage < $::lane_stages_due} {incr stage} {
            set cells [add_lane_delay_stage BUFx12f_ASAP7_75t_L]
            set_dont_touch [get_cells [lmap inst $cells { $inst getName }]]
            set_dont_touch [get_nets [lmap inst $cells { [[$inst findITerm Y] getNet] getName }]]
        }
        puts "eco: $::lane_stages_due lane delay stages added"
        set ::lane_stages_due 0
    }
    # Rerouted nets come back longer than their first routes: run 021 left two pins 1 to 14 ps over the slew limit
    # at SS. Limits are repaired on the extracted wires with 10% in hand, ahead of timing.
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin 20 -skip_pin_swap
    # what the repair leaves on register ends, useful skew takes where those registers' own paths allow it
    set lifted [lift_clocks 10.0]
    puts "eco: [llength $lifted] registers with a lifted clock"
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

# Useful skew for the registers that the repair cannot reach. A register whose setup misses on the extracted wires
# and whose own paths out have time to spare gets a buffer on its clock pin, one stage at a time, up to three. Run
# 038's sign-off missed by 23.8 ps at 1.0 GHz on the reset paths from the south pin to the east repeater's valid
# registers, 439 ps of BUFx12f chain that is bound by distance, into registers whose own paths out kept +219 ps. An
# input's budget counts from the late clock at the reference register and the capture from the early clock at the
# end, 37 ps apart there at SS. A register is lifted only while its clock, midway between early and late, lies less
# than 60 ps after the top's mean at SS, and while its hold at FF and its paths out keep the target and 20 ps more.
# The lifted registers sit on port paths, so the sign-off configurations list them as clocked apart for pin timing.
proc clock_arrival_at {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} { return "" }
    expr {($early + $late) / 2.0}
}

proc path_slack {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { return 1e9 }
    get_property [lindex $paths 0] slack
}

set lift_stages {}
proc lift_clocks {target} {
    set block [ord::get_db_block]
    set mean [mean_clock_arrival core_clk func_slow]
    set lifted {}
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $target] {
        set end [get_property $path endpoint]
        set iterm [sta::sta_to_db_pin $end]
        if {$iterm eq "NULL" || [[$iterm getMTerm] getName] ne "D"} continue
        set inst [$iterm getInst]
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set register [$end instance]
        set clock_pin [get_pins -of_objects $register -filter "lib_pin_name==CLK"]
        set tag [regsub -all {[^A-Za-z0-9_]+} $name _]
        if {![dict exists $::lift_stages $name]} { dict set ::lift_stages $name 0 }
        set stage [expr {[dict get $::lift_stages $name] + 1}]
        for {} {$stage <= 3} {incr stage} {
            set slack [path_slack -to $end -path_delay max]
            if {$slack >= $target} break
            set arrival [clock_arrival_at $clock_pin func_slow]
            set out [path_slack -from $clock_pin -path_delay max]
            set hold [path_slack -to $end -path_delay min -scene func_fast]
            if {$arrival eq "" || $arrival > $mean + 60.0 || $out < $target - $slack + 20.0 || $hold < 30.0} {
                puts [format "eco: clock of %s not lifted: setup %.1f ps, clock %.1f ps against a mean of %.1f ps, paths out %.1f ps, hold at FF %.1f ps" \
                    $name $slack $arrival $mean $out $hold]
                break
            }
            set net [$clock getNet]
            set kept [$net isDoNotTouch]
            $net setDoNotTouch 0
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $clock_pin] \
                -buffer_name clock_lift_${stage}_$tag -net_name clock_lift_net_${stage}_$tag
            $net setDoNotTouch $kept
            set buffer NULL
            foreach driver [[$clock getNet] getITerms] {
                if {[$driver isOutputSignal]} { set buffer [$driver getInst] }
            }
            if {$buffer eq "NULL" || [$buffer getName] eq $name || [[$buffer getMaster] getName] ne "BUFx2_ASAP7_75t_L"} {
                error "eco: no buffer inserted on the clock of $name"
            }
            [[$buffer findITerm Y] getNet] setSigType CLOCK
            [[$buffer findITerm Y] getNet] setDoNotTouch 1
            $buffer setDoNotTouch 1
            set clock_pin [get_pins -of_objects $register -filter "lib_pin_name==CLK"]
            puts [format "eco: clock of %s lifted by stage %d (%s): setup %.1f ps, clock %.1f ps now %.1f ps against a mean of %.1f ps" \
                $name $stage [$buffer getName] $slack $arrival [clock_arrival_at $clock_pin func_slow] $mean]
            dict set ::lift_stages $name $stage
            lappend lifted $name
        }
    }
    return [lsort -unique $lifted]
}

# Cells on late paths move to SLVT in place, which keeps every wire, since both flavours share one layout. The
# resizer's own Vt swap also added hold buffers and took their wires away, so the masters are swapped here.
proc swap_vt {target args} {
    set swapped 0
    for {set pass 1} {$pass <= 5} {incr pass} {
        set cells {}
        foreach path [find_timing_paths {*}$args -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $target] {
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

# The setup target is met slack on the layout tool's own reading, which counts the output budgets from the early
# clock at the reference register, 45 to 55 ps stricter than the sign-off, as the project's flat timing does. A
# higher target from the environment makes the rounds go on.
set setup_target 0.0
if {[info exists ::env(ECO_SETUP_TARGET)]} { set setup_target $::env(ECO_SETUP_TARGET) }

if {!$finish} {
    lassign [routed_slack] setup hold slew
    puts "eco: routed top at setup $setup ps, hold $hold ps, $slew pins over the slew limit"
    report_checks -path_delay min_max -group_path_count 20 -digits 1 > $build/6_eco.before.rpt

    # The lanes' clock against the top's on the extracted wires (R2 of the design review). The route stage sets the
    # delay stages at the lane taps on the global routes, whose estimate runs 39 to 60 ps off (runs 036 and 038), so
    # the stages are set here once more, on the flat cluster, before the first round and after each round's routing:
    # a round whose router routes every net again routes the clock's trunks again too, which moved the lanes 5.8 ps
    # earlier in run 041. This session's own reading, with each lane as its view, is printed beside the first: the
    # view gives the lane's tree as the midpoint of its earliest and latest register, 3.8 ps after the registers'
    # mean on the lane of run 041, and its clock pin as one load. Lanes later than the aim by more than the tolerance
    # fail the cluster clock figures.
    lassign [lane_clock_gap func_slow $::env(LANE_LIB)] view_gap top lane
    puts [format "eco: lanes' clock on the lanes' views: top registers %.1f ps, lane registers %.1f ps, lanes %.1f ps after the top" \
        $top $lane [expr {-$view_gap}]]
    set lane_stages_due [lane_stages_due "on the routed top"]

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
        if {$score >= 0 && !$enable_repair && !$lane_stages_due} {
            file copy -force $build/final.odb $build/6_eco.round$round.odb
            set best $build/6_eco.round$round.odb
            set stop "round $round met every target after its Vt swap, with no repair to route"
            break
        }
        eco_round
        lassign [routed_slack] setup hold slew
        puts "eco: round $round at setup $setup ps, hold $hold ps, $slew pins over the slew limit"
        set lane_stages_due [lane_stages_due "after round $round"]
        # a round that leaves lane stages due is not kept before one that leaves none
        set score [expr {min($setup - $setup_target, $hold - $hold_target) - ($slew > 0 ? 1000 : 0) - ($lane_stages_due ? 1000 : 0)}]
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
        if {$round > 1 && $gain < 1.0 && !$lane_stages_due} {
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

# the outputs with 5 ps in hand for the flat timing, whose lanes read up to 1 ps better than their views
set output_target 5.0
set outputs [path_slack -to [all_outputs] -path_delay max]
if {$outputs < $output_target} {
    swap_vt $output_target -to [all_outputs]
    lassign [routed_slack] setup hold slew
}
puts [format "eco: outputs at %.1f ps before their swap, %.1f ps after" $outputs [path_slack -to [all_outputs] -path_delay max]]
puts "eco: final at setup $setup ps, hold $hold ps, $slew pins over the slew limit"
write_verilog -remove_cells [get_lib_cells {TAPCELL_ASAP7_75t_L FILLER*_ASAP7_75t_L DECAP*_ASAP7_75t_L}] $build/final.v
report_stage $build/6_eco
foreach scene {func_slow func_fast shift_slow shift_fast} {
    report_check_types -scenes $scene -max_delay -min_delay -digits 1 >> $build/6_eco.scenes.rpt
}
