# mux-D twin of a kit flop, or NULL; its QN is the only output, so chains invert
proc scan_twin {master} {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL)$} [$master getName] -> size vt]} { return NULL }
    [ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt
}

proc scan_swap_flops {enable_port} {
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set twin [scan_twin [$inst getMaster]]
        if {$twin eq "NULL"} continue
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
        }
        [$inst findITerm SE] connect $enable
        incr count
    }
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match DFF* $master] || [string match DLL* $master] || [string match DHL* $master]} {
            error "[$inst getName] ($master) has no scan twin"
        }
    }
    puts "scan: $count flops swapped for their scan twins"
    return $count
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    return $flops
}

proc scan_output_net {inst} {
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $qn connect $net
    }
    return $net
}

# flops in a snake of horizontal bands, cut into balanced chains on port pairs first, first+1 ..
# With fold, each chain takes a vertical strip instead, down its west half and up its east half, so that both of its
# ends lie at the north edge beside its ports.
proc scan_stitch {in_pattern out_pattern chains limit band {first 0} {fold 0}} {
    set block [ord::get_db_block]
    set flops [scan_flops]
    set total [llength $flops]
    set length [expr {($total + $chains - 1) / $chains}]
    if {$length > $limit} { error "scan: $total flops need chains of $length, over $limit" }

    set band [dbu $band]
    set ordered {}
    if {$fold} {
        set by_x [lsort -integer -index 0 [lmap inst $flops { list [lindex [$inst getLocation] 0] $inst }]]
        for {set chain 0} {$chain < $chains} {incr chain} {
            set strip [lrange $by_x [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
            set half [expr {[llength $strip] / 2}]
            set down [lmap item [lrange $strip 0 [expr {$half - 1}]] { list [lindex [[lindex $item 1] getLocation] 1] [lindex $item 1] }]
            set up [lmap item [lrange $strip $half end] { list [lindex [[lindex $item 1] getLocation] 1] [lindex $item 1] }]
            foreach item [concat [lsort -integer -decreasing -index 0 $down] [lsort -integer -index 0 $up]] {
                lappend ordered [list 0 0 [lindex $item 1]]
            }
        }
    } else {
        foreach inst $flops {
            lassign [$inst getLocation] x y
            set row [expr {$y / $band}]
            set key [expr {$row % 2 ? -$x : $x}]
            lappend ordered [list $row $key $inst]
        }
        set ordered [lsort -integer -index 1 $ordered]
        set ordered [lsort -integer -index 0 $ordered]
    }

    set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set report {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set from [expr {$chain * $total / $chains}]
        set to [expr {($chain + 1) * $total / $chains - 1}]
        set in_port [$block findBTerm [format $in_pattern [expr {$first + $chain}]]]
        set out_port [$block findBTerm [format $out_pattern [expr {$first + $chain}]]]
        set net [$in_port getNet]
        set members {}
        foreach item [lrange $ordered $from $to] {
            set inst [lindex $item 2]
            [$inst findITerm SI] connect $net
            set net [scan_output_net $inst]
            lappend members [$inst getName]
        }

        # the last flop reaches its port through a buffer of its own
        set old [$out_port getNet]
        $out_port disconnect
        if {[llength [$old getITerms]] > 1 || [llength [$old getBTerms]]} {
            error "scan: [$out_port getName] is driven by more than its tie cell"
        }
        foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $old
        set port_net [odb::dbNet_create $block [$out_port getName]]
        $out_port connect $port_net
        set driver [odb::dbInst_create $block $buffer "scan_out_buffer_[expr {$first + $chain}]"]
        [$driver findITerm A] connect $net
        [$driver findITerm Y] connect $port_net
        lassign [[lindex $ordered $to 2] getLocation] x y
        $driver setLocation $x $y
        $driver setPlacementStatus PLACED
        lappend report [list [expr {$first + $chain}] [llength $members] $members]
    }
    puts "scan: $total flops in $chains chains of [expr {$total / $chains}] to $length"
    return $report
}

# the clock gate above a flop, through the buffers of the built tree, or the clock port
proc scan_clock_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    while 1 {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} { return [$net getName] }
        if {[string match ICG* [[$driver getMaster] getName]]} { return [$driver getName] }
        set net [[$driver findITerm A] getNet]
    }
}

# the net that feeds a chain's first scan input, past the port's buffers
proc scan_chain_head {port} {
    set net [$port getNet]
    while 1 {
        set next NULL
        foreach iterm [$net getITerms] {
            set pin [[$iterm getMTerm] getName]
            set master [[[$iterm getInst] getMaster] getName]
            if {$pin eq "SI"} { return $net }
            if {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master]} { set next [[[$iterm getInst] findITerm Y] getNet] }
        }
        if {$next eq "NULL"} { error "scan: [$port getName] reaches no scan input" }
        set net $next
    }
}

# the input that takes a chain's last flop toward its port, on buffers that serve the chain alone
proc scan_chain_tail {port} {
    set sink NULL
    set net [$port getNet]
    while 1 {
        set driver NULL
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$sink ne "NULL" && $loads > 1} { return $sink }
        if {$driver eq "NULL"} { error "scan: [$port getName] has no driver" }
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master] && $sink ne "NULL"} { return $sink }
        if {![regexp {^(BUF|HB|INV)} $master]} { error "scan: [$port getName] is driven by [$driver getName]" }
        set sink [$driver findITerm A]
        set net [$sink getNet]
    }
}

# chains again after the tree, so that neighbours in a chain share a clock gate and hold needs no
# padding between them. The gates' groups follow one another by distance, and the flops of a group
# follow by nearest neighbour. Chain lengths stay those of the first stitch.
proc scan_order_by_gate {in_pattern out_pattern chains {first 0}} {
    set block [ord::get_db_block]
    set flops [scan_flops]
    set total [llength $flops]
    set groups {}
    foreach inst $flops {
        dict lappend groups [scan_clock_gate $inst] [concat $inst [$inst getLocation]]
    }

    set heads {}
    set tails {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        lappend heads [scan_chain_head [$block findBTerm [format $in_pattern [expr {$first + $chain}]]]]
        lappend tails [scan_chain_tail [$block findBTerm [format $out_pattern [expr {$first + $chain}]]]]
    }
    set box [[$block findBTerm [format $in_pattern $first]] getBBox]
    set x [$box xMin]
    set y [$box yMin]

    # nearest group, then nearest flop within it
    set ordered {}
    while {[dict size $groups]} {
        set best {}
        dict for {gate items} $groups {
            foreach item $items {
                set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
                if {![llength $best] || $distance < [lindex $best 1]} { set best [list $gate $distance] }
            }
        }
        set items [dict get $groups [lindex $best 0]]
        dict unset groups [lindex $best 0]
        while {[llength $items]} {
            set nearest 0
            set shortest -1
            set index 0
            foreach item $items {
                set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
                if {$shortest < 0 || $distance < $shortest} {
                    set shortest $distance
                    set nearest $index
                }
                incr index
            }
            lassign [lindex $items $nearest] inst x y
            set items [lreplace $items $nearest $nearest]
            lappend ordered $inst
        }
    }

    foreach inst $flops { [$inst findITerm SI] disconnect }
    set report {}
    set links 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set from [expr {$chain * $total / $chains}]
        set to [expr {($chain + 1) * $total / $chains - 1}]
        set net [lindex $heads $chain]
        set members {}
        set previous {}
        foreach inst [lrange $ordered $from $to] {
            [$inst findITerm SI] connect $net
            set net [scan_output_net $inst]
            set gate [scan_clock_gate $inst]
            if {$previous ne "" && $gate ne $previous} { incr links }
            set previous $gate
            lappend members [$inst getName]
        }
        set tail [lindex $tails $chain]
        $tail disconnect
        $tail connect $net
        [$tail getInst] setLocation {*}[[lindex $ordered $to] getLocation]
        lappend report [list [expr {$first + $chain}] [llength $members] $members]
    }
    puts "scan: $total flops in $chains chains ordered by clock gate, $links links between two gates"
    return $report
}

# groups of at most limit items, split at the median across the longer side
proc scan_split {items limit} {
    if {[llength $items] <= $limit} { return [list $items] }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide > $tall ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    concat [scan_split [lrange $sorted 0 $half-1] $limit] [scan_split [lrange $sorted $half end] $limit]
}

# buffer tree for the scan enable, built from its loads' places
proc scan_buffer_enable {port limit} {
    set block [ord::get_db_block]
    set root [[$block findBTerm $port] getNet]
    set buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

    # repair buffers and inverter pairs already on the net go, and their loads are collected
    set items {}
    set stale {}
    set nets [list [list $root 0]]
    while {[llength $nets]} {
        set nets [lassign $nets entry]
        lassign $entry net inverted
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV)x} $master -> kind]} {
                lappend nets [list [[$inst findITerm Y] getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]]
                odb::dbInst_destroy $inst
                continue
            }
            if {$inverted} { error "scan: $port reaches [$inst getName] inverted" }
            lassign [$inst getLocation] x y
            lappend items [list $iterm $x $y]
        }
        if {$net ne $root} { lappend stale $net }
    }
    set level 0
    set count 0
    while {[llength $items] > $limit} {
        set next {}
        foreach group [scan_split $items $limit] {
            set name "${port}_buffer_${level}_[incr count]"
            set net [odb::dbNet_create $block ${name}_net]
            set inst [odb::dbInst_create $block $buffer $name]
            [$inst findITerm Y] connect $net
            set sum_x 0
            set sum_y 0
            foreach item $group {
                lassign $item iterm x y
                $iterm disconnect
                $iterm connect $net
                incr sum_x $x
                incr sum_y $y
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend next [list [$inst findITerm A] $x $y]
        }
        set items $next
        incr level
    }
    foreach item $items {
        set iterm [lindex $item 0]
        if {[$iterm getNet] ne $root} {
            $iterm disconnect
            $iterm connect $root
        }
    }
    foreach net $stale {
        if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
    }
    puts "scan: $port drives $count buffers in $level levels"
}

proc scan_write_chains {file report} {
    set out [open $file w]
    foreach chain $report {
        lassign $chain index length members
        puts $out "chain $index $length [join $members { }]"
    }
    close $out
}
