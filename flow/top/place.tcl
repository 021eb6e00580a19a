set root [file normalize [file dirname [info script]]/../..]
set build $root/build/ieu
if {[info exists ::env(TOP_BUILD)]} { set build [file normalize $::env(TOP_BUILD)] }
source $root/flow/common/procs.tcl
source $root/flow/common/scan.tcl
source $root/flow/top/ports.tcl

read_kit
read_lef $::env(LANE_LEF)
read_liberty $::env(LANE_LIB)
read_db $build/3_grid.odb
read_sdc [flow_sdc ieu func]
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7* ICG*DC_ASAP7*}

# the top's nets are long and run mostly on M4 to M7, so estimates take M4 across and M5 up and down
set_wire_rc -signal -layers {M4 M5}

# the spines' lower halves carry the register-file, result and bypass wires down to the base, so the global
# placer may fill them only thinly and the late-bypass copies stay in the base; taps are fixed under these
# areas, so they go again before legalization
set block [ord::get_db_block]
set keep_outs {}
foreach index {2 6} {
    set west [[$block findInst u_lane$index] getBBox]
    set east [[$block findInst u_lane[expr {$index + 1}]] getBBox]
    set keep_out [odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [expr {([$west yMin] + [$west yMax]) / 2}]]
    $keep_out setMaxDensity 20
    lappend keep_outs $keep_out
}

# The throttle register of each spine drives the configuration pins of all four of its lanes, whose lane budget
# leaves the top about 200 ps. It is held at the spine's centre line, midway between the pins of the upper and the
# lower row, so that neither row is more than about 80 um away.
set lane_master [[ord::get_db] findMaster ieu_lane]
set pin_box [lindex [[lindex [[$lane_master findMTerm {cfg_throttle[0]}] getMPins] 0] getGeometry] 0]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
foreach side {west east} upper {0 4} lower {2 6} {
    set west_box [[$block findInst u_lane$upper] getBBox]
    set east_box [[$block findInst u_lane[expr {$upper + 1}]] getBBox]
    set lower_box [[$block findInst u_lane$lower] getBBox]
    set middle [expr {([$west_box yMin] + [$lower_box yMin]) / 2 + $pin_y}]
    set region [odb::dbRegion_create $block throttle_$side]
    odb::dbBox_create $region [$west_box xMax] [expr {$middle - [dbu 6.0]}] [$east_box xMin] [expr {$middle + [dbu 6.0]}]
    set group [odb::dbGroup_create $region throttle_$side]
    set members [get_cells u_dispatch_$side.config_throttle*]
    if {![llength $members]} { error "no throttle register in u_dispatch_$side" }
    foreach cell $members { $group addInst [$block findInst [get_full_name $cell]] }
}

# Output registers whose inputs arrive with most of the cycle to spare stand at the north end of their spine, under
# their pins. Left free at 1.0 GHz, the placer put the lane tags' cmp_wake_ set in the east spine, 160 um from its
# pins in the west, and the redirect and completion registers up to 120 um below theirs (run 033). One region a
# spine, 24 um tall, since overlapping regions leave the detailed placer no rows.
set core [$block getCoreArea]
set north_patterns {
    west {^u_wake_output\.((valid_q|g_entry)\[[0-7]\]|g_flush\[0\]|flush_rob_q\[[0-8]\]\$)}
    west {^u_redirect_pick\.(redir_valid|redirect_rob_q|redirect_taken_q)}
    west {^u_dispatch_west\.(g_cmp|cmp_)}
    east {^u_wake_output\.((valid_q|g_entry)\[[89]\]|g_flush\[1\]|flush_rob_q\[(9|1[0-7])\]\$)}
    east {^u_dispatch_east\.(g_cmp|cmp_)}
}
foreach {side upper} {west 0 east 4} {
    set west_box [[$block findInst u_lane$upper] getBBox]
    set east_box [[$block findInst u_lane[expr {$upper + 1}]] getBBox]
    set region [odb::dbRegion_create $block north_$side]
    odb::dbBox_create $region [$west_box xMax] [expr {[$core yMax] - [dbu 24.0]}] [$east_box xMin] [$core yMax]
    set groups($side) [odb::dbGroup_create $region north_$side]
    set held($side) 0
}
foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach {side pattern} $north_patterns {
        if {![regexp $pattern $inst_name]} continue
        $groups($side) addInst $inst
        incr held($side)
        break
    }
}
foreach side {west east} {
    if {!$held($side)} { error "no output registers for the north end of the $side spine" }
    puts "place: $held($side) output registers held at the north end of the $side spine"
}

# the top fills about 12% of its rows; a density of 35% keeps each unit near the lane pins it serves and spreads
# the late-bypass logic along the base. The first pass only places flops for the chains and leaves timing out,
# so that no repair buffers the scan enable before its tree is built.
set density 0.35
global_placement -routability_driven -density $density

# The top's own chains, ports 128 to 139, stitched by place; the enable tree reaches the lanes too. Each chain
# folds in a vertical strip, since its ports stand at the north edge and are timed in func too: chains in bands
# left a chain end in the base 270 um from its port (run 034).
set chains [scan_stitch {scan_in[%d]} {scan_out[%d]} 12 300 2.7 128 1]
scan_write_chains $build/4_place.chains.txt $chains
scan_buffer_enable scan_en 24

# The enable's port drove the top of its tree, eight buffers across the die, with 2.9 ns of slew, because repair
# does not buffer a net that a port drives. A buffer at the pin gives repair a net of its own to rebuild.
set pin [[lindex [[[ord::get_db_block] findBTerm scan_en] getBPins] 0] getBBox]
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets scan_en] \
    -location [list [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]] [microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]] \
    -buffer_name scan_en_port_buffer -net_name scan_en_port_net
global_connect
global_placement -incremental -timing_driven -routability_driven -density $density

# repair at the slow corner
foreach keep_out $keep_outs { odb::dbBlockage_destroy $keep_out }
estimate_parasitics -placement

# The enable tree is repaired for slew with the enable free, as when it switches from shift to capture; held low
# by case analysis, its nets are left out of repair and reached 1.4 ns of slew.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# The enable tree then stays as it is. Timing repair takes the enable for a constant, and it shrank the port's
# buffer from BUFx12f to BUFx2, which left 2.2 ns of slew at the top of the tree.
set nets [list [[$block findBTerm scan_en] getNet]]
set kept 0
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} continue
        set_dont_touch [get_cells [$inst getName]]
        lappend nets [[$inst findITerm Y] getNet]
        incr kept
    }
}
puts "scan: $kept cells of the enable tree kept"
detailed_placement
estimate_parasitics -placement
repair_timing -setup

# Ports get a buffer only where repair left them bare. A buffer on every port crowded the rows under the south
# pins, where 1,750 of them would stand, and left pins there that the router could not reach.
buffer_bare_ports
detailed_placement
check_placement

# flow rules
global_connect
estimate_parasitics -placement
check_constraints
check_supplies

# eight lanes inside the core, apart, and mirrored west of their spine
set core [$block getCoreArea]
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ieu_lane"} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "$name lies outside the core"
    }
    regexp {([0-9]+)$} $name -> index
    if {[$inst getOrient] ne [expr {$index % 2 ? "R0" : "MY"}] || [$inst getPlacementStatus] ne "FIRM"} {
        error "$name is [$inst getOrient] and [$inst getPlacementStatus]"
    }
    foreach other $lanes {
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            error "$name overlaps another lane"
        }
    }
    lappend lanes $box
}
if {[llength $lanes] != 8} { error "[llength $lanes] lanes placed, not 8" }

report_stage $build/4_place
write_db $build/4_place.odb
write_def $build/4_place.def
write_verilog $build/4_place.v
