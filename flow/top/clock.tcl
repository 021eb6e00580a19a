# lane clock balance

# The lanes' registers lie behind the lane's own tree, whose early and late edges the lane's view gives as its clock
# pin's min and max clock tree path. Their mean is read at the slew that reaches the pin.
proc lane_tree_paths {lane_lib slew} {
    set file [open $lane_lib]
    set text [read $file]
    close $file
    set means {}
    foreach kind {min max} {
        set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)}]
        if {![regexp $pattern $text -> template values]} {
            error "clock: no ${kind}_clock_tree_path in $lane_lib"
        }
        set pattern [string map [list NAME $template] {lu_table_template\(NAME\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
        if {![regexp $pattern $text -> index]} {
            error "clock: no table $template in $lane_lib"
        }
        lappend means [interpolate [split $index ,] [split $values ,] $slew]
    }
    return $means
}

proc lane_internal_latency {lane_lib slew} {
    lassign [lane_tree_paths $lane_lib $slew] early late
    expr {($early + $late) / 2.0}
}

proc interpolate {index values x} {
    for {set i 1} {$i < [llength $index] - 1 && $x > [lindex $index $i]} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

# midway between the early and the late rising edge at a pin, in ps
proc pin_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "clock: no rising core_clk arrival at $pin"
    }
    expr {($early + $late) / 2.0}
}

# gap between the top's registers and the lanes' registers, positive where the lanes switch first
proc lane_clock_gap {scene lane_lib} {
    set top [mean_clock_arrival core_clk $scene]
    set lanes {}
    foreach index {0 1 2 3 4 5 6 7} {
        set pin [get_pins u_lane$index/core_clk]
        set slew [get_property $pin slew_max]
        lappend lanes [expr {[pin_arrival $pin $scene] + [lane_internal_latency $lane_lib $slew]}]
    }
    set lane [expr {[tcl::mathop::+ {*}$lanes] / 8.0}]
    list [expr {$top - $lane}] $top $lane
}

# One more buffer between each lane tap and its two lanes, placed beside the last cell before the lanes. The new
# nets and cells take the trunk's names, so that they are kept and skipped as the trunk is.
proc add_lane_delay_stage {master} {
    set block [ord::get_db_block]
    set added {}
    foreach side {west east} {
        foreach row {upper lower} {
            set tap [$block findInst clock_tap_${side}_$row]
            set stage 1
            while {[$block findInst clock_tap_${side}_${row}_d$stage] ne "NULL"} { incr stage }
            set driver [expr {$stage == 1 ? $tap : [$block findInst clock_tap_${side}_${row}_d[expr {$stage - 1}]]}]
            set feed [[$driver findITerm Y] getNet]
            set kept [$feed isDoNotTouch]
            $feed setDoNotTouch 0
            set net [odb::dbNet_create $block clock_lanes_${side}_${row}_d$stage]
            $net setSigType CLOCK
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_tap_${side}_${row}_d$stage]
            lassign [$driver getLocation] x y
            set step [expr {[[$driver getMaster] getWidth] + [dbu 0.216]}]
            $inst setOrient [$driver getOrient]
            $inst setLocation [expr {$x + ($side eq "west" ? $step : -[[$inst getMaster] getWidth] - [dbu 0.216])}] $y
            $inst setPlacementStatus PLACED
            foreach iterm [$feed getITerms] {
                if {[[$iterm getInst] getMaster] eq [[ord::get_db] findMaster ieu_lane]} {
                    $iterm disconnect
                    $iterm connect $net
                }
            }
            [$inst findITerm A] connect $feed
            [$inst findITerm Y] connect $net
            $feed setDoNotTouch $kept
            lappend added $inst
        }
    }
    return $added
}

# Stages are added while the lanes switch earlier than the top's registers by more than the lead and half a stage.
# With no lead the paths from the lanes to the top's outputs lose what they gain (run 026: the lanes' rf_raddr
# outputs went from +15 to -17 ps), and with the whole gap hold repair pads the paths from the lanes to the top's
# registers (run 025: 4,021 hold buffers on the global routes). A lead of 15 ps keeps most of the first without
# the second, since a lane's fastest output comes 45 ps after its registers' edge at FF.
proc balance_lanes {scene lane_lib report estimate {lead 15.0} {master BUFx12f_ASAP7_75t_L} {most 8}} {
    set out [open $report a]
    lassign [lane_clock_gap $scene $lane_lib] gap top lane
    puts $out [format "%s: top registers %.1f ps, lane registers %.1f ps, gap %.1f ps, lead kept %.1f ps" \
        $scene $top $lane $gap $lead]
    set added {}
    set stage 0.0
    while {[llength $added] < 4 * $most} {
        if {$gap - $lead < ($stage > 0 ? $stage / 2 : 8.0)} break
        set cells [add_lane_delay_stage $master]
        lappend added {*}$cells
        detailed_placement
        foreach inst $cells { $inst setPlacementStatus FIRM }
        uplevel #0 $estimate
        set last $gap
        lassign [lane_clock_gap $scene $lane_lib] gap top lane
        set stage [expr {$last - $gap}]
        puts $out [format "%s: stage of %.1f ps added, gap %.1f ps" $scene $stage $gap]
        if {$stage <= 0} { error "clock: a delay stage made the lanes no later" }
    }
    close $out
    if {[llength $added]} {
        set_dont_touch [get_cells [lmap inst $added { $inst getName }]]
        set_dont_touch [get_nets [lmap inst $added { [[$inst findITerm Y] getNet] getName }]]
    }
    return $added
}
