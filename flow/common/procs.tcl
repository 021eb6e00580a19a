set platform $::env(FLOW_HOME)/platforms/asap7
set constraints [file normalize [file dirname [info script]]/../../constraints]

# The layout is closed at the 1.0 GHz grade, and the 900 MHz grade is signed off on the same database. The shift
# mode is the same in both grades.
proc flow_sdc {level mode} {
    global constraints
    if {$mode eq "func"} {
        return $constraints/${level}_1ghz_func.sdc
    }
    return $constraints/${level}_$mode.sdc
}

# Settings of the layout tool that are not OpenROAD's own come from the hook file that the make include names.
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} { source $::env(LAYOUT_HOOKS) }

# Repairs and placement weigh the power of the sustained workload, recorded at the level's ports (ACTIVITY_VCD,
# ACTIVITY_SCOPE), beside area and slack. A stage that asks for it stops where the recording or the hook is missing.
proc price_power {} {
    if {![info exists ::env(ACTIVITY_VCD)] || ![file exists $::env(ACTIVITY_VCD)]} {
        error "price_power: no workload recording (ACTIVITY_VCD)"
    }
    if {[info commands hook_price_power] eq ""} { error "price_power: the layout hooks give no hook_price_power" }
    hook_price_power $::env(ACTIVITY_VCD) $::env(ACTIVITY_SCOPE)
}

# kit views: LVT and SLVT cells, slow corner
proc read_kit {} {
    global platform
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach vt {LVT SLVT} {
        foreach name [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                          OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                          SEQ_${vt}_SS_nldm_220123.lib] {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
        }
    }
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc snap {value pitch {offset 0}} {
    expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

# nearest track of a layer's horizontal grid
proc track_y {layer y} {
    set tracks [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    lassign [$tracks getGridPatternY 0] origin count step
    expr {[microns $origin] + round(($y - [microns $origin]) / [microns $step]) * [microns $step]}
}

# bits of the named ports, in the order of the patterns and then by index
proc ports_in_order {patterns} {
    set names {}
    foreach pattern $patterns {
        set found {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {![string match $pattern $name] || $name in $names || $name in $found} continue
            lappend found $name
        }
        if {![llength $found]} { error "no port matches $pattern" }
        foreach name [lsort -dictionary $found] { lappend names $name }
    }
    return $names
}

# pins of several groups along the west edge, north first, a free slot between groups
proc place_pin_column {layer size low high groups {keep_out {}}} {
    set x [expr {[lindex $size 0] / 2}]
    set slots -1
    foreach group $groups { incr slots [expr {[llength $group] + 1}] }
    set length [expr {$high - $low}]
    foreach {from to} $keep_out { set length [expr {$length - ($to - $from)}] }
    set step [expr {$length / $slots}]
    set y $high
    foreach group $groups {
        foreach name $group {
            foreach {from to} $keep_out {
                if {$y < $to && $y > $from} { set y [expr {$y - ($to - $from)}] }
            }
            place_pin -pin_name $name -layer $layer -pin_size $size -location [list $x [track_y $layer $y]]
            set y [expr {$y - $step}]
        }
        set y [expr {$y - $step}]
    }
}

# flow rules held at every stage
proc check_constraints {} {
    with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -loops }
    if {[string trim $text] ne ""} {
        puts $text
        error "constraints leave endpoints or clocks open"
    }
}

proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                if {$open < 10} { puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
                incr open
            }
        }
    }
    if {$open} { error "$open supply pins are not connected" }
    foreach net {VDD VSS} { check_power_grid -net $net }
}

# macros fixed inside the die, on the manufacturing grid, apart from each other; none where allowed is 0
proc check_macros {allowed} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set die [$block getDieArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {!$allowed} { error "macro $name is not allowed in this level" }
        if {![$inst isFixed]} { error "macro $name is not fixed" }
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        if {$x1 < [$die xMin] || $y1 < [$die yMin] || $x2 > [$die xMax] || $y2 > [$die yMax]} {
            error "macro $name is not inside the die"
        }
        if {$grid > 0 && ($x1 % $grid || $y1 % $grid)} { error "macro $name is off the manufacturing grid" }
        foreach {other ox1 oy1 ox2 oy2} $boxes {
            if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} { error "macros $name and $other overlap" }
        }
        lappend boxes $name $x1 $y1 $x2 $y2
    }
}

proc report_vt_share {file} {
    set counts {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match TAPCELL* $master] || ![regexp {_ASAP7_75t_([A-Z]+)$} $master -> vt]} continue
        dict incr counts $vt
    }
    set cells [tcl::mathop::+ {*}[dict values $counts]]
    set report [open $file w]
    dict for {vt count} $counts { puts $report [format "%s %d %.1f%%" $vt $count [expr {100.0 * $count / $cells}]] }
    close $report
    if {[dict exists $counts SL] && 100.0 * [dict get $counts SL] / $cells > 28.0} {
        error "SLVT cells are [dict get $counts SL] of $cells, over 28%"
    }
}

proc report_stage {prefix} {
    report_worst_slack -max -digits 1 > $prefix.wns.rpt
    report_tns -digits 1 > $prefix.tns.rpt
    report_worst_slack -min -digits 1 > $prefix.hold.rpt
    report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $prefix.timing.rpt
    report_design_area > $prefix.area.rpt
    report_vt_share $prefix.vt.rpt
}

# Hold repair with its padding kept off the nets that carry input ports to their loads. Left to itself, the repair
# put a hold cell on disp_rob's net right behind its port buffer, for the registers beside the pin, and so 40 to 58 ps
# on the flush broadcast to the east lanes (run 034). Each input port path short of hold gets a delay cell at its
# register or lane pin first, and the port's buffer tree is held while the repair adds what else is needed.
proc repair_port_hold {margin cell} {
    set padded 0
    foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin] {
        set start [get_full_name [get_property $path startpoint]]
        if {![llength [get_ports -quiet $start]]} continue
        set end [get_property $path endpoint]
        insert_buffer -buffer_cell $cell -load_pins [list $end] -buffer_name port_hold_$padded \
            -net_name port_hold_net_$padded
        incr padded
    }

    set block [ord::get_db_block]
    set trunk {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {core_clk scan_en}} continue
        set nets [list [$bterm getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            if {$net eq "NULL" || [dict exists $trunk [$net getName]]} continue
            dict set trunk [$net getName] 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} continue
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    set held {}
    foreach name [dict keys $trunk] {
        set net [$block findNet $name]
        if {[$net isDoNotTouch]} continue
        $net setDoNotTouch 1
        lappend held $net
    }
    repair_timing -hold -hold_margin $margin -hold_missed_only
    foreach net $held { $net setDoNotTouch 0 }
    puts "hold: $padded input port paths padded at their ends, [llength $held] port nets held"
}
