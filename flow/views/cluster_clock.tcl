set corner $::env(VIEWS_CORNER)
set inputs $::env(VIEWS_INPUTS)
set views $::env(VIEWS_DIR)
set sdc $::env(CLOCK_SDC)
set table $::env(CLOCK_TABLE)
set lanes {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7}
foreach name [list $inputs/top.v $inputs/lane.v $inputs/lane.spef $views/ieu.spef $sdc] {
    if {![file readable $name]} { error "cluster clock: missing $name" }
}

# kit views of this corner alone
set platform $::env(FLOW_HOME)/platforms/asap7
set process [string toupper $corner]
set kit [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_${process}_nldm_2*.lib*]]
if {[llength $kit] != 10} { error "cluster clock: expected ten kit views at $process, found [llength $kit]" }
foreach file $kit {
    read_liberty $file
}

# flat: both netlists, each lane copy with the lane's extraction, the top with its own
read_verilog $inputs/lane.v
read_verilog $inputs/top.v
link_design ieu
foreach lane $lanes {
    read_spef -path $lane $inputs/lane.spef
}
read_spef $views/ieu.spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# early and late rising edge at a pin, with the constraints' derates, in ps
proc clock_edges {pin} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "cluster clock: no rising core_clk arrival at [get_full_name $pin]"
    }
    list $early $late
}

# registers by level: the top, then each lane copy
set groups {}
set edges {}
set out [open $table.new w]
puts $out [join [list corner $corner core_clk [format %.3f [get_property [get_clocks core_clk] period]]] \t]
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set group [expr {[regexp {^u_lane(\d)/} $name -> index] ? "lane$index" : "top"}]
    set cell [get_cells -of_objects $pin]
    lassign [clock_edges $pin] early late
    dict lappend groups $group $cell
    dict set edges [get_full_name $cell] [list $early $late]
    puts $out [join [list register $group $name $early $late [format %.3f [expr {($early + $late) / 2.0}]]] \t]
}
if {[dict size $groups] != 9} { error "cluster clock: registers in [dict size $groups] groups, not the top and eight lanes" }

# Paths end at the data pins only. The scan inputs keep their checks with scan_en held low, and the short hops
# along the chains would otherwise fill every hold list.
proc data_pins {cells} {
    get_pins -of_objects $cells -filter "lib_pin_name == D"
}
set lane_cells [concat {*}[lmap index {0 1 2 3 4 5 6 7} { dict get $groups lane$index }]]
set top_cells [dict get $groups top]

# queries per class: class, launching registers, capturing data pins, paths
set queries [list \
    in_top $top_cells [data_pins $top_cells] 300 \
    top_to_lane $top_cells [data_pins $lane_cells] 300 \
    lane_to_top $lane_cells [data_pins $top_cells] 300]
foreach index {0 1 2 3 4 5 6 7} {
    set own [dict get $groups lane$index]
    set others [concat {*}[lmap other {0 1 2 3 4 5 6 7} {
        expr {$other == $index ? [list] : [dict get $groups lane$other]}
    }]]
    lappend queries lane_to_lane $own [data_pins $others] 40
    lappend queries in_lane $own [data_pins $own] 40
}

# worst setup and hold paths of each class
set paths 0
set found {}
foreach {class from to count} $queries {
    foreach {check delay} {setup max hold min} {
        foreach path [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count $count] {
            set start [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
            set end [get_full_name [get_property $path endpoint]]
            set capture_cell [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
            if {![dict exists $edges $start] || ![dict exists $edges $capture_cell]} {
                error "cluster clock: $class path from $start to $end is not between registers"
            }
            lassign [dict get $edges $start] launch_early launch_late
            lassign [dict get $edges $capture_cell] capture_early capture_late

            # setup launches late and captures early, hold the other way round
            if {$check eq "setup"} {
                set launch $launch_late
                set capture $capture_early
            } else {
                set launch $launch_early
                set capture $capture_late
            }

            # the path's own reconvergence credit comes in seconds, signed as it enters the check
            set crpr [expr {[$path crpr] * 1e12}]
            puts $out [join [list path $class $check [format %.3f [get_property $path slack]] \
                [format %.3f [expr {($launch_early + $launch_late) / 2.0}]] \
                [format %.3f [expr {($capture_early + $capture_late) / 2.0}]] \
                $launch $capture [format %.3f $crpr] $start $end] \t]
            dict incr found "$class $check"
            incr paths
        }
    }
}
foreach class {in_top top_to_lane lane_to_top lane_to_lane in_lane} {
    foreach check {setup hold} {
        if {![dict exists $found "$class $check"]} { error "cluster clock: no $check path in class $class" }
    }
}

puts $out [join [list end [dict size $edges] $paths] \t]
close $out
file rename -force $table.new $table
puts [format "cluster clock %s: %d registers, %d paths" $corner [dict size $edges] $paths]
