# Detailed routing on M2 to M7. A further call goes on from the wires of the last one, but markers that two calls
# leave in place stay (run 025: 63 markers in the crowded corners where a spine meets the base, through three
# calls), so from the second call on the nets named by the markers lose their wires and are routed again from their
# global routes. Once any wire is taken away, the router reads every wire back from the database, and the top's port
# nets then come back open at their cells' pins (run 025: 119 Open markers, all on port nets that nobody touched), so
# the port nets are routed again with them. Five calls at most.
proc route_in_detail {report {calls 5}} {
    set block [ord::get_db_block]
    for {set call 1} {$call <= $calls} {incr call} {
        detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
        set file [open $report]
        set text [read $file]
        close $file
        set markers [regexp -all {violation type} $text]
        set kinds {}
        foreach {line kind} [regexp -all -inline -line {^violation type: (.*)$} $text] { dict incr kinds $kind }
        puts "route: call $call leaves $markers markers $kinds"
        if {!$markers || $call == $calls} break
        if {$call == 1} continue
        set names {}
        foreach {line sources} [regexp -all -inline -line {^\s*srcs: (.*)$} $text] {
            foreach {match name} [regexp -all -inline {net:(\S+)} $sources] { dict set names $name 1 }
        }
        foreach net [port_nets] { dict set names [$net getName] 1 }
        set cleared 0
        foreach name [dict keys $names] {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
        puts "route: $cleared nets named by the markers and the port nets routed again"
    }
    return $markers
}

# signal nets that reach a port of the top
proc port_nets {} {
    set nets {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend nets $net }
    }
    return $nets
}
