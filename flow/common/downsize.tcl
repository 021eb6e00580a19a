# Cells sized down where their paths leave room, in place: each cell of the logic takes the next smaller size of
# its own function while the setup slack through it stays above the margin in every scene and the level's worst
# setup slack stays above its floor. A swap that breaks either, or that leaves an edge at its loads slower than
# 256 ps (80% of the kit's 320 ps limit, which the sign-off's extraction can read a few ps higher), is taken back
# at once. Cells within 10 ps of a hold miss are left, since the reroute after the swaps moves hold by a few ps
# either way.

# the masters of one function, smallest first, without those that the flow does not use
proc downsize_family {master dont_use} {
    if {![regexp {^(.+?)x(\d+(?:p\d+)?f?)(_ASAP7_75t_S?L)$} $master -> base drive suffix]} { return {} }
    set family {}
    foreach lib_cell [get_lib_cells ${base}x*$suffix] {
        set name [get_name $lib_cell]
        if {![regexp "^[string map {[ \\[ ] \\]} $base]x(\\d+(?:p\\d+)?f?)$suffix\$" $name]} continue
        if {[lsearch -exact -index 0 $family $name] >= 0} continue
        set skip 0
        foreach pattern $dont_use { if {[string match $pattern $name]} { set skip 1 } }
        if {$skip} continue
        set db [[ord::get_db] findMaster $name]
        if {$db eq "NULL"} continue
        lappend family [list $name [expr {[$db getWidth] * [$db getHeight]}]]
    }
    lmap item [lsort -real -index 1 $family] { lindex $item 0 }
}

# the slowest edge at the pins that the cell drives, in ps
proc load_slew {inst} {
    set worst 0.0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set slew [get_property [sta::db_to_sta_pin $load] slew_max]
            if {$slew > $worst} { set worst $slew }
        }
    }
    return $worst
}

proc output_slack {inst} {
    set worst 1e30
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
        if {$slack < $worst} { set worst $slack }
    }
    return $worst
}

# returns the changed instances
proc downsize_cells {margin floor dont_use} {
    set block [ord::get_db_block]
    set candidates {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch] || [$inst getPlacementStatus] eq "FIRM"} continue
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF|ICG|TAPCELL|FILLER|DECAP|TIE)} $master]} continue
        # clock cells, cells on port nets and cells near a hold miss stay: a reroute moves those paths most
        set skip 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || !([$iterm isInputSignal] || [$iterm isOutputSignal])} continue
            if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} { set skip 1 }
            if {[get_property [sta::db_to_sta_pin $iterm] slack_min] < 10.0} { set skip 1 }
        }
        if {$skip} continue
        set slack [output_slack $inst]
        if {$slack < $margin + 5.0 || $slack > 1e29} continue
        lappend candidates [list $inst $slack]
    }
    set changed {}
    foreach item [lsort -real -decreasing -index 1 $candidates] {
        set inst [lindex $item 0]
        set master [[$inst getMaster] getName]
        set family [downsize_family $master $dont_use]
        set position [lsearch -exact $family $master]
        if {$position <= 0} continue
        set smaller [lindex $family [expr {$position - 1}]]
        $inst swapMaster [[ord::get_db] findMaster $smaller]
        if {[output_slack $inst] < $margin || [load_slew $inst] > 256.0 ||
            [sta::time_sta_ui [sta::worst_slack_cmd max]] < $floor} {
            $inst swapMaster [[ord::get_db] findMaster $master]
            continue
        }
        lappend changed $inst
    }
    return $changed
}
