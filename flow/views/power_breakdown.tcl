# Power of one level by instance, with the class and unit of each, from one recorded scope of the workload at TT.
# Inputs as for the IR check's power sessions: BREAKDOWN_DEF, _SDC, _SPEF, and for the top BREAKDOWN_LANE_LEF and
# BREAKDOWN_LANE_PINS_LIB (the lane as its pins); BREAKDOWN_VCD and BREAKDOWN_SCOPE; BREAKDOWN_OUT. Each line:
# instance, master, class, unit, internal, switching and leakage power in watts, and for a register the internal
# power that its clock pin alone draws (the same run with every other pin of the register held still).
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {LVT SLVT} {
    foreach name [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                      OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
    }
}
if {[info exists ::env(BREAKDOWN_LANE_LEF)]} {
    read_lef $::env(BREAKDOWN_LANE_LEF)
    read_liberty $::env(BREAKDOWN_LANE_PINS_LIB)
}
read_def $::env(BREAKDOWN_DEF)
read_sdc $::env(BREAKDOWN_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(BREAKDOWN_SPEF)

set pins {}
foreach inst [get_cells *] {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {![$pin is_pwr_gnd]} { lappend pins $pin }
    }
}
read_vcd -scope $::env(BREAKDOWN_SCOPE) $::env(BREAKDOWN_VCD)
set recorded 0
set unrecorded {}
foreach pin $pins {
    lassign [get_property $pin activity] density duty origin
    if {$origin eq "vcd"} {
        incr recorded
    } elseif {$origin ne "clock"} {
        lappend unrecorded $pin
    }
}
set share [expr {100.0 * $recorded / max(1, [llength $pins])}]
if {$share < 90.0} { error "breakdown: only [format %.1f $share]% of the pins have activity from the dump" }
# as in the IR check: a pin that the dump does not name is loaded at the clock's rate
if {[llength $unrecorded]} { set_power_activity -pins $unrecorded -activity 2.0 -duty 0.5 }
puts [format "breakdown: %d of %d pins recorded (%.1f%%), %d loaded at the clock's rate" $recorded [llength $pins] \
    $share [llength $unrecorded]]

set block [ord::get_db_block]
proc master_of {inst} { [$inst getMaster] getName }
proc is_register {master} { regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master }

# the unit of a register is the first level of its hierarchical name
proc unit_of_name {name} {
    if {[regexp {^([^./]+)[./]} $name -> unit]} { return $unit }
    return "(top level)"
}

# a register's own unit; a clock cell's class; any other cell takes the unit of the registers that its outputs
# reach first, searched forward through at most 20 cells
proc classify {inst} {
    set master [master_of $inst]
    set name [$inst getName]
    if {[is_register $master]} { return [list register [unit_of_name $name]] }
    if {[string match ICG* $master]} { return [list "clock gate" [unit_of_name $name]] }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return [list "clock buffer" "clock tree"]
        }
    }
    if {[string match scan_en_buffer* $name]} { return [list "scan enable buffer" "scan enable tree"] }
    set seen [dict create [$inst getName] 1]
    set front [list $inst]
    for {set depth 0} {$depth < 20 && [llength $front]} {incr depth} {
        set units {}
        set next {}
        foreach cell $front {
            foreach iterm [$cell getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                set net [$iterm getNet]
                if {[llength [$net getBTerms]]} { lappend units "(ports)" }
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    set other [$load getInst]
                    if {[dict exists $seen [$other getName]]} continue
                    dict set seen [$other getName] 1
                    set other_master [master_of $other]
                    if {[is_register $other_master] || [string match ICG* $other_master]} {
                        lappend units [unit_of_name [$other getName]]
                    } elseif {[$other isBlock]} {
                        lappend units "(lanes)"
                    } else {
                        lappend next $other
                    }
                }
            }
        }
        if {[llength $units]} {
            set counts [dict create]
            foreach unit $units { dict incr counts $unit }
            set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
            return [list logic $best]
        }
        set front $next
    }
    return [list logic "(unreached)"]
}

set corner [sta::cmd_scene]
set rows {}
set registers {}
foreach inst [get_cells *] {
    set db [sta::sta_to_db_inst $inst]
    # a lane's own power is its run's; what the power engine gives it here is the switching of the top's wires
    # that its outputs drive, which no sign-off counts
    if {[get_property $inst is_macro]} {
        lassign [sta::instance_power $inst $corner] internal switching leakage total
        dict set rows [$db getName] [list [master_of $db] "lane outputs" "(top wires driven by lanes)" 0.0 $switching 0.0]
        continue
    }
    set master [master_of $db]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    lassign [sta::instance_power $inst $corner] internal switching leakage total
    lassign [classify $db] class unit
    dict set rows [$db getName] [list $master $class $unit $internal $switching $leakage]
    if {$class eq "register"} { lappend registers $inst }
}

# the clock pins' share: every other pin of each register held still, then its internal power again
foreach inst $registers {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [get_property $pin lib_pin_name] eq "CLK"} continue
        set_power_activity -pins $pin -activity 0.0 -duty 0.5
    }
}
set file [open $::env(BREAKDOWN_OUT) w]
puts $file "instance\tmaster\tclass\tunit\tinternal_w\tswitching_w\tleakage_w\tclock_pin_w"
set clock_pins [dict create]
foreach inst $registers {
    set name [[sta::sta_to_db_inst $inst] getName]
    dict set clock_pins $name [lindex [sta::instance_power $inst $corner] 0]
}
dict for {name row} $rows {
    set clock_pin [expr {[dict exists $clock_pins $name] ? [dict get $clock_pins $name] : 0.0}]
    puts $file [join [concat [list $name] $row [list $clock_pin]] \t]
}
close $file
puts "breakdown: [dict size $rows] instances, [llength $registers] registers"
