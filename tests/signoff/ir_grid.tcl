set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(IR_OUT)
set scale $::env(IR_SCALE)
set volts $::env(IR_VOLTS)

# no Liberty in this session: the drop analysis would add the timer's own power to the instances' power
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {[info exists ::env(IR_LANE_LEF)]} {
    read_lef $::env(IR_LANE_LEF)
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# sheet resistance from the platform's RC file, which gives kilohm per um of minimum width and kilohm per cut.
# M8 and M9 are missing there and take M7's 0.4 ohm a square, V8 is given.
set rc [open $platform/setRC.tcl]
set rc_text [read $rc]
close $rc
foreach {line kind name value} [regexp -all -inline -line {^set_layer_rc -(layer|via) (\S+) -resistance (\S+)} $rc_text] {
    set layer [$tech findLayer $name]
    if {$kind eq "layer"} {
        set ohms [expr {1000.0 * $value * [$layer getWidth] / [$tech getDbUnitsPerMicron]}]
    } else {
        set ohms [expr {1000.0 * $value}]
    }
    $layer setResistance $ohms
    set sheet($name) $ohms
}
foreach name {M8 M9} {
    [$tech findLayer $name] setResistance $sheet(M7)
}
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    if {[[$tech findLayer $name] getResistance] <= 0} { error "ir: no resistance for $name" }
}

set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0.0

# instance power of the workload, scaled
set scene [sta::cmd_scene]
set file [open $::env(IR_POWER)]
set count 0
set total 0.0
while {[gets $file line] >= 0} {
    lassign [split $line \t] name watts
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "ir: no instance $name in $::env(IR_DEF)" }
    psm::set_inst_power $inst $scene [expr {$scale * $watts}]
    set total [expr {$total + $scale * $watts}]
    incr count
}
close $file
set lanes {}
if {[info exists ::env(IR_LANE_WATTS)]} {
    set lane_watts $::env(IR_LANE_WATTS)
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "ieu_lane"} continue
        set name [$inst getName]
        if {![dict exists $lane_watts $name]} { error "ir: no load for $name" }
        psm::set_inst_power $inst $scene [expr {$scale * [dict get $lane_watts $name]}]
        set total [expr {$total + $scale * [dict get $lane_watts $name]}]
        lappend lanes $inst
    }
    if {[llength $lanes] != 8} { error "ir: [llength $lanes] lanes in $::env(IR_DEF)" }
}
puts [format "ir: %d cells and %d lanes draw %.3f mW at %.2f times the workload" $count [llength $lanes] \
    [expr {1e3 * $total}] $scale]

set nets {VDD VSS}
if {[info exists ::env(IR_NETS)]} {
    set nets $::env(IR_NETS)
}
foreach net $nets {
    analyze_power_grid -net $net -vsrc $::env(IR_VSRC_$net) -voltage_file $out.$net.csv
}

# where the top's M7 straps reach each lane: its M6 to M7 vias, in the lane's own coordinates
if {[llength $lanes]} {
    set file [open $out.feeds.txt w]
    set microns [$tech getDbUnitsPerMicron]
    foreach net {VDD VSS} {
        foreach wire [[$block findNet $net] getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia]} continue
                set via [$box getBlockVia]
                if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M6"} continue
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                foreach inst $lanes {
                    set bounds [$inst getBBox]
                    if {$x < [$bounds xMin] || $x > [$bounds xMax] || $y < [$bounds yMin] || $y > [$bounds yMax]} continue
                    if {[$inst getOrient] eq "MY"} {
                        set local_x [expr {[$bounds xMax] - $x}]
                    } else {
                        set local_x [expr {$x - [$bounds xMin]}]
                    }
                    set local_y [expr {$y - [$bounds yMin]}]
                    puts $file [format "%s %s %.4f %.4f" [$inst getName] $net \
                        [expr {double($local_x) / $microns}] [expr {double($local_y) / $microns}]]
                }
            }
        }
    }
    close $file
}
