set level $::env(REPORT_LEVEL)
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set def $::env(REPORT_DEF)
set spef $::env(REPORT_SPEF)
set sdc $::env(REPORT_SDC)
set out $::env(REPORT_OUT)
set block_lef [expr {[info exists ::env(REPORT_BLOCK_LEF)] ? $::env(REPORT_BLOCK_LEF) : ""}]
set block_lib [expr {[info exists ::env(REPORT_BLOCK_LIB)] ? $::env(REPORT_BLOCK_LIB) : ""}]
foreach name [concat $def $spef $sdc $block_lef $block_lib] {
    if {![file readable $name]} { error "reports: missing $name" }
}

# the grid timed here, from the line SPECIALNETS to the line END SPECIALNETS, as
# sed -n '/^SPECIALNETS/,/^END SPECIALNETS/p' DEF | sha256sum gives it
set file [open $def]
fconfigure $file -translation binary
set text [read $file]
close $file
set start [string first "\nSPECIALNETS " $text]
set end [string first "\nEND SPECIALNETS\n" $text $start]
if {$start < 0 || $end < 0} { error "reports: no SPECIALNETS section in $def" }
set grid_hash [lindex [exec sha256sum << [string range $text $start+1 $end+16]] 0]
unset text

# kit and block views of this corner alone
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set process [string toupper $corner]
set kit [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_${process}_nldm_2*.lib*]]
if {[llength $kit] != 10} { error "reports: expected ten kit views at $process, found [llength $kit]" }
foreach file $kit {
    read_liberty $file
}
if {$block_lef ne ""} {
    read_lef $block_lef
    read_liberty $block_lib
}

# the routed layout with the extraction that has the cuts' resistance
read_def $def
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc

# figures in ps, fF and loads
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
set fanouts [sta::max_fanout_violation_count]
set summary [format "report %s %s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" \
    $level $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
append summary [format " max_slew %d max_capacitance %d max_fanout %d" $slews $loads $fanouts]
set grid_line "report $level $mode $corner specialnets_sha256 $grid_hash [file tail $def]"

set file [open $out w]
puts $file $summary
puts $file $grid_line
close $file

# worst paths of each group
report_checks -path_delay max -group_path_count 5 -format end -digits 1 >> $out
report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $out
report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout} -digits 1 >> $out
report_checks -path_delay min -group_path_count 1 -fields {slew capacitance fanout} -digits 1 >> $out

# electrical limits: every violator, then the worst few of each
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $out
report_check_types -max_slew -max_capacitance -max_fanout -max_count 5 -digits 1 >> $out

# clock latency at the registers and skew, a block's own tree delay included
report_clock_latency -include_internal_latency -digits 1 >> $out
report_clock_skew -setup -include_internal_latency -digits 1 >> $out
report_clock_skew -hold -include_internal_latency -digits 1 >> $out

# a few lines to keep: the figures, the grid, the worst path of each kind and the clock at the registers
set excerpt [list $summary $grid_line]
foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} { error "reports: no $delay path" }
    lappend excerpt [format "report %s %s %s worst %s %.1f from %s to %s" $level $mode $corner \
        [dict get {max setup min hold} $delay] [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
with_output_to_variable latency { report_clock_latency -include_internal_latency -digits 1 }
with_output_to_variable skew { report_clock_skew -setup -include_internal_latency -digits 1 }
if {![regexp {\n\s*(-?[\d.]+)\s+(-?[\d.]+) latency\n\s*(-?[\d.]+) skew} $latency -> early late spread]} {
    error "reports: no clock latency read"
}
if {![regexp {(-?[\d.]+) setup skew} $skew -> setup_skew]} { error "reports: no clock skew read" }
lappend excerpt [format "report %s %s %s clock latency at the registers %s to %s ps (spread %s), setup skew %s ps" \
    $level $mode $corner $early $late $spread $setup_skew]
set file [open [file rootname $out].excerpt w]
puts $file [join $excerpt "\n"]
close $file
puts [join $excerpt "\n"]
