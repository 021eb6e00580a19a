set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set report $::env(FLAT_REPORT)
set top_spef [expr {[info exists ::env(FLAT_TOP_SPEF)] ? $::env(FLAT_TOP_SPEF) : ""}]
set lanes {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7}

foreach name [list $::env(FLAT_LANE_NETLIST) $::env(FLAT_TOP_NETLIST) $::env(FLAT_LANE_SPEF) $::env(FLAT_SDC)] {
    if {![file readable $name]} { error "flat timing: missing $name" }
}

# kit views of the corner, LVT and SLVT
set corner_code [dict get {ss SS tt TT ff FF} $corner]
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
    foreach name [list AO_${vt}_${corner_code}_nldm_211120.lib.gz INVBUF_${vt}_${corner_code}_nldm_220122.lib.gz \
                      OA_${vt}_${corner_code}_nldm_211120.lib.gz SIMPLE_${vt}_${corner_code}_nldm_211120.lib.gz \
                      SEQ_${vt}_${corner_code}_nldm_220123.lib] {
        read_liberty $kit/asap7sc7p5t_$name
    }
}

# both netlists, linked flat, and each level's parasitics
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design ieu
foreach lane $lanes {
    read_spef -path $lane $::env(FLAT_LANE_SPEF)
}
if {$top_spef ne ""} {
    if {![file readable $top_spef]} { error "flat timing: missing $top_spef" }
    read_spef $top_spef
    set ::clock_tree_built 1
    set state "routed top, clocks propagated"
} else {
    set state "placed top without parasitics, clocks ideal"
}

# port budgets against the reference that the top finds with the lanes as blocks
if {[info exists ::env(FLAT_REFERENCE)] && $::env(FLAT_REFERENCE) ne ""} {
    set file [open $::env(FLAT_REFERENCE)]
    set reference [string trim [read $file]]
    close $file
    set file [open $::env(FLAT_SDC)]
    set text [read $file]
    close $file
    set index [expr {[lsearch $reference -reference_pin] + 1}]
    set pin [get_pins -quiet [lindex $reference $index]]
    if {$index == 0 || [llength $pin] != 1} { error "flat timing: no reference pin in $reference" }
    set state "$state, ports against [lindex $reference $index]"
    set reference [lreplace $reference $index $index $pin]
    if {[regsub -all {\[at_mean_arrival \S+\]} $text [list $reference] text] != 1} {
        error "flat timing: the SDC does not ask for the mean clock arrival exactly once"
    }
    eval $text

    # the SDC's own call of the mean arrival is what propagates the clocks of a built tree
    set_propagated_clock [all_clocks]
} else {
    source $::env(FLAT_SDC)
}

# figures in ps
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
set line [format "flat %s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f (%s)" \
    $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $state]
puts $line

# the partner paths on their own: partner A across the spine, partner B from the lane above or below (the vertical
# partner of the design review's finding R8), each through the receiving lane's partner input pins
set partner_lines {}
foreach partner {a b} {
    set pins [get_pins -quiet [lmap lane $lanes { string cat $lane /partner_${partner}_* }]]
    if {[llength $pins] == 0} { error "flat timing: no partner_${partner} pins on the lanes" }
    set slacks {}
    foreach delay {max min} {
        set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]
        if {[llength $ends] == 0} { error "flat timing: no $delay path through the partner_${partner} pins" }
        lappend slacks [get_property [lindex $ends 0] slack]
    }
    lappend partner_lines [format "flat %s %s partner_%s setup_wns %.1f hold_wns %.1f (%s)" \
        $mode $corner $partner {*}$slacks $state]
}
foreach partner_line $partner_lines { puts $partner_line }

# In shift the scan enable is free, and its paths to the scan flops' SE pins and to the clock gates' test enables
# must be timed and met.
set enable_lines {}
set enable_missed 0
if {$mode eq "shift"} {
    set enable [get_ports -quiet scan_en]
    if {[llength $enable] != 1} { error "flat timing: no scan_en port" }
    foreach {class pattern} {flops SDF* gates ICG*} {
        set cells [get_cells -quiet -hierarchical -filter "ref_name =~ $pattern"]
        set pins [get_pins -quiet -of_objects $cells -filter "direction == input"]
        set pins [lsearch -all -inline -glob [lmap pin $pins { get_full_name $pin }] */SE]
        if {[llength $pins] == 0} { error "flat timing: no SE pins on $pattern cells" }
        set slacks {}
        foreach delay {max min} {
            set paths [find_timing_paths -from $enable -to [get_pins $pins] -path_delay $delay -group_path_count 1]
            if {[llength $paths] == 0} {
                puts "flat timing: no $delay path from scan_en to the SE pins of the $class"
                set enable_missed 1
                lappend slacks nan
                continue
            }
            set slack [get_property [lindex $paths 0] slack]
            if {$slack < 0} { set enable_missed 1 }
            lappend slacks $slack
        }
        lappend enable_lines [format "flat %s %s scan_en to %d %s SE pins setup_wns %.1f hold_wns %.1f (%s)" \
            $mode $corner [llength $pins] $class {*}$slacks $state]
    }
}
foreach enable_line $enable_lines { puts $enable_line }

set out [open $report w]
puts $out $line
foreach partner_line $partner_lines { puts $out $partner_line }
foreach enable_line $enable_lines { puts $out $enable_line }
close $out
report_checks -path_delay max -group_path_count 5 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $report
report_checks -path_delay max -digits 1 >> $report
report_checks -path_delay min -digits 1 >> $report

if {$mode eq "shift"} {
    report_checks -from [get_ports scan_en] -path_delay max -digits 1 >> $report
    report_checks -from [get_ports scan_en] -path_delay min -digits 1 >> $report
}

if {$enable_missed} {
    puts "flat timing: the scan enable is not timed or not met in $mode at $corner"
    exit 1
}
if {$setup_wns < 0 || $hold_wns < 0} {
    puts "flat timing: negative slack in $mode at $corner"
    exit 1
}
