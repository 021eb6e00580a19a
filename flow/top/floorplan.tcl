set root [file normalize [file dirname [info script]]/../..]
set build $root/build/ieu
if {[info exists ::env(TOP_BUILD)]} { set build [file normalize $::env(TOP_BUILD)] }
source $root/flow/common/procs.tcl
source $root/flow/common/scan.tcl

read_kit
read_lef $::env(LANE_LEF)
read_liberty $::env(LANE_LIB)
read_verilog $build/1_synth.v
link_design ieu
read_sdc [flow_sdc ieu func]
source $platform/setRC.tcl

# sizes derived in doc/floorplan.rst
set spine 36.72
set base 29.16
set middle_channel 4.32
set row_channel 9.72
set margin 1.08
set halo 0.54

# lane outline from its abstract
set lane [[ord::get_db] findMaster ieu_lane]
set lane_width [microns [$lane getWidth]]
set lane_height [microns [$lane getHeight]]

# comb: lane columns and spines west to east, the base under both rows; lanes start on a grid of 8 sites
# and 9 M5 tracks across, and of 4 M4 tracks up, so that their pins meet the top's tracks
proc round_up {value pitch} { expr {ceil($value / $pitch - 1e-9) * $pitch} }
set column_x [list $margin]
lappend column_x [round_up [expr {$margin + $lane_width + $spine}] 0.432]
lappend column_x [round_up [expr {[lindex $column_x 1] + $lane_width + $middle_channel}] 0.432]
lappend column_x [round_up [expr {[lindex $column_x 2] + $lane_width + $spine}] 0.432]
set lower_y [round_up [expr {$margin + $base}] 0.192]
set upper_y [round_up [expr {$lower_y + $lane_height + $row_channel}] 0.192]
set site_width 0.054
set row_height 0.27
set core_right [expr {$margin + ceil(([lindex $column_x 3] + $lane_width - $margin) / $site_width) * $site_width}]
set core_top [expr {$margin + ceil(($upper_y + $lane_height - $margin) / $row_height) * $row_height}]
set die_width [expr {$core_right + $margin}]
set die_height [expr {$core_top + $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# lanes 0 1 4 5 in the upper row, 2 3 6 7 below; the copy west of each spine is mirrored
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "ieu_lane"} continue
    regexp {([0-9]+)$} [$inst getName] -> index
    set column [expr {($index / 4) * 2 + ($index % 2)}]
    set y [expr {($index / 2) % 2 ? $lower_y : $upper_y}]
    set orient [expr {$index % 2 ? "R0" : "MY"}]
    place_macro -macro_name [$inst getName] -location [list [lindex $column_x $column] $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# the strips between the lanes and the die edge hold pins only, so that no wire crosses between the
# spines along the cluster's edge
set block [ord::get_db_block]
set die [$block getDieArea]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ieu_lane"} continue
    set box [$inst getBBox]
    set strips {}
    if {[$box yMax] > [$die yMax] - [dbu [expr {2 * $margin}]]} {
        lappend strips [list [$box xMin] [$box yMax] [$box xMax] [$die yMax]]
    }
    if {[$box xMin] < [$die xMin] + [dbu [expr {2 * $margin}]]} {
        lappend strips [list [$die xMin] [$box yMin] [$box xMin] [$box yMax]]
    }
    if {[$box xMax] > [$die xMax] - [dbu [expr {2 * $margin}]]} {
        lappend strips [list [$box xMax] [$box yMin] [$die xMax] [$box yMax]]
    }
    foreach strip $strips {
        foreach layer {M2 M3 M4 M5 M6 M7} {
            odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$strip
        }
    }
}

# rows only in the spines and the base; the channels stay free of cells
proc keep_rows {areas} {
    set block [ord::get_db_block]
    set index 0
    foreach row [$block getRows] {
        set site [$row getSite]
        set step [$site getWidth]
        set box [$row getBBox]
        set orient [$row getOrient]
        lassign [$row getOrigin] origin_x origin_y
        set pieces {}
        foreach area $areas {
            lassign [lmap value $area { dbu $value }] x1 y1 x2 y2
            if {[$box yMin] < $y1 || [$box yMax] > $y2} continue
            set from [expr {$origin_x + (max($x1, [$box xMin]) - $origin_x + $step - 1) / $step * $step}]
            set count [expr {(min($x2, [$box xMax]) - $from) / $step}]
            if {$count > 0} { lappend pieces [list $from $count] }
        }
        odb::dbRow_destroy $row
        foreach piece $pieces {
            lassign $piece from count
            odb::dbRow_create $block "row_[incr index]" $site $from $origin_y $orient HORIZONTAL $count $step
        }
    }
}
set base_top [expr {$margin + floor(($lower_y - $halo - $margin) / $row_height) * $row_height}]
set west_spine [list [expr {$margin + $lane_width + $halo}] [expr {[lindex $column_x 1] - $halo}]]
set east_spine [list [expr {[lindex $column_x 2] + $lane_width + $halo}] [expr {[lindex $column_x 3] - $halo}]]
keep_rows [list \
    [list $margin $margin $core_right $base_top] \
    [list [lindex $west_spine 0] $base_top [lindex $west_spine 1] $core_top] \
    [list [lindex $east_spine 0] $base_top [lindex $east_spine 1] $core_top]]

# Taps and endcaps. With its own default of about 2 um the tap step cut the spine rows back past the first M5
# straps of the west spine, whose rails were then fed from one side only. Rows that reach within the halo above
# left the router too little room at the lane pins, so the tap step keeps twice that.
tapcell -distance 20 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x [expr {2 * $halo}] -halo_width_y $halo

# pins along a horizontal edge, in order, spread evenly and dealt to the layers in turn
proc place_pin_row {y low high layers names} {
    set block [ord::get_db_block]
    set step [expr {($high - $low) / [llength $names]}]
    set x [expr {$low + $step / 2}]
    set index 0
    set taken {}
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridPatternX 0] origin count pitch
        set track [expr {round(([dbu $x] - $origin) / double($pitch))}]
        while {[dict exists $taken $layer,$track]} { incr track }
        dict set taken $layer,$track 1
        place_pin -pin_name $name -layer $layer -location [list [microns [expr {$origin + $track * $pitch}]] $y]
        set x [expr {$x + $step}]
        incr index
    }
}

# the same down the east edge
proc place_pin_column_east {x low high layers names} {
    set block [ord::get_db_block]
    set step [expr {($high - $low) / [llength $names]}]
    set y [expr {$high - $step / 2}]
    set index 0
    set taken {}
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridPatternY 0] origin count pitch
        set track [expr {round(([dbu $y] - $origin) / double($pitch))}]
        while {[dict exists $taken $layer,$track]} { incr track -1 }
        dict set taken $layer,$track 1
        place_pin -pin_name $name -layer $layer -location [list $x [microns [expr {$origin + $track * $pitch}]]]
        set y [expr {$y - $step}]
        incr index
    }
}

# bits of a bus, and of one lane's share of several buses
proc port_bits {name first count} {
    set names {}
    for {set bit $first} {$bit < $first + $count} {incr bit} { lappend names "$name\[$bit\]" }
    return $names
}
proc lane_bits {lane groups} {
    set names {}
    foreach {name width} $groups { lappend names {*}[port_bits $name [expr {$lane * $width}] $width] }
    return $names
}
set slot_groups {disp_valid 1 disp_opcode 8 disp_imm 32 disp_src1_tag 8 disp_src1_ready 1 disp_src2_tag 8
    disp_src2_ready 1 disp_dst_valid 1 disp_dst_tag 8 disp_rob 9 disp_credit 1
    cmp_valid 1 cmp_rob 9 cmp_branch 1 cmp_taken 1 cmp_mispredict 1 cmp_last 1}
set scan_groups {scan_in 16 scan_out 16}
set south_groups {rf_raddr_valid 2 rf_raddr 16 rf_rdata 128 res_valid 1 res_tag 8 res_data 64}

# north edge over the spine tops: lane scan outermost, then the slots, and in the middle the top's own chains,
# with the lanes' wakeup tags and the redirect in the middle of the west spine. The load ports' wakeup tags stand
# at the east end of the east spine, nearest the load announcements that they repeat.
set north_layers {M3 M5 M7}
set lane_wake [concat [port_bits cmp_wake_valid 0 8] [port_bits cmp_wake_tag 0 64]]
set load_wake [concat [port_bits cmp_wake_valid 8 2] [port_bits cmp_wake_tag 64 16]]
set west_north [concat [lane_bits 0 $scan_groups] [lane_bits 2 $scan_groups] [lane_bits 0 $slot_groups] \
    [lane_bits 2 $slot_groups] $lane_wake [ports_in_order {redir_*}] \
    scan_en [port_bits scan_in 128 6] [port_bits scan_out 128 6] [lane_bits 1 $slot_groups] \
    [lane_bits 3 $slot_groups] [lane_bits 1 $scan_groups] [lane_bits 3 $scan_groups]]
set east_north [concat [lane_bits 4 $scan_groups] [lane_bits 6 $scan_groups] [lane_bits 4 $slot_groups] \
    [lane_bits 6 $slot_groups] [port_bits scan_in 134 6] [port_bits scan_out 134 6] [lane_bits 5 $slot_groups] \
    [lane_bits 7 $slot_groups] $load_wake [lane_bits 5 $scan_groups] [lane_bits 7 $scan_groups]]
place_pin_row $die_height {*}$west_spine $north_layers $west_north
place_pin_row $die_height {*}$east_spine $north_layers $east_north

# south edge: each lane's register-file and result bits under its spine, lower lanes outermost
set south_layers {M3 M5 M7}
set south_pitch 0.043
foreach spine [list $west_spine $east_spine] lanes {{2 0 1 3} {6 4 5 7}} {
    set names {}
    foreach lane $lanes { lappend names {*}[lane_bits $lane $south_groups] }
    set center [expr {([lindex $spine 0] + [lindex $spine 1]) / 2}]
    set span [expr {max([lindex $spine 1] - [lindex $spine 0], [llength $names] * $south_pitch)}]
    place_pin_row 0 [expr {$center - $span / 2}] [expr {$center + $span / 2}] $south_layers $names
}

# clock and reset at the centre of the south edge
set center [expr {$die_width / 2}]
place_pin_row 0 [expr {$center - 1.0}] [expr {$center + 1.0}] {M5} {core_clk core_rst_n}

# east edge: load results beside the base, load announcements at the row channel
set east_layers {M4 M6}
place_pin_column_east $die_width $margin $base_top $east_layers [ports_in_order {ld_valid* ld_tag* ld_data*}]
place_pin_column_east $die_width [expr {$lower_y + $lane_height}] $upper_y $east_layers \
    [ports_in_order {ld_wake_valid* ld_wake_tag* ld_wake_rob*}]

set report [open $build/2_floorplan.size.rpt w]
puts $report [format "die_width_um %.3f\ndie_height_um %.3f\nlane_um %.3f %.3f\nspine_um %.3f\nbase_um %.3f\nmiddle_channel_um %.3f\nrow_channel_um %.3f" \
    $die_width $die_height $lane_width $lane_height [expr {[lindex $column_x 1] - $margin - $lane_width}] \
    [expr {$lower_y - $margin}] [expr {[lindex $column_x 2] - [lindex $column_x 1] - $lane_width}] \
    [expr {$upper_y - $lower_y - $lane_height}]]
close $report

# flops become scan twins before placement
scan_swap_flops scan_en

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
