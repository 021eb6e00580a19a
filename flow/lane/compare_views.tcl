set root [file normalize [file dirname [info script]]/../..]
source $root/flow/common/procs.tcl
set corner $::env(COMPARE_CORNER)
set process [string toupper $corner]
set views $::env(COMPARE_VIEWS)

foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef} {
    read_lef $platform/lef/$lef
}
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_${process}_nldm_2*.lib*]] {
    read_liberty $file
}
set ::clock_tree_built 1
if {$::env(COMPARE_SIDE) eq "netlist"} {
    read_db $::env(COMPARE_DB)
    read_spef $views/ieu_lane.spef
} else {
    read_lef $views/ieu_lane.lef
    read_liberty $::env(COMPARE_LIB)
    read_verilog $::env(COMPARE_WRAPPER)
    link_design ieu_lane_view
}

# the mode's constraints without their driving cells, as the views were written
set mode $::env(COMPARE_MODE)
set clock [dict get {func core_clk shift scan_clk} $mode]
set file [open $root/constraints/ieu_lane_$mode.sdc]
set text [read $file]
close $file
if {![regsub -all -line {^set_driving_cell .*$} $text {} text]} { error "compare: no set_driving_cell to leave out" }
set sdc $::env(COMPARE_OUT).mode.sdc
set file [open $sdc w]
puts -nonewline $file $text
close $file

# The budgets count from the mean clock arrival at the lane's registers. The view has no registers, so both sides
# take the budgets from the clock edge at the lane's pin, moved by the mean arrival that the netlist gives.
if {![regsub "set outside \\\[at_mean_arrival $clock\\\]" $text "set outside {-clock $clock}" text]} {
    error "compare: the SDC takes no mean arrival"
}
if {$::env(COMPARE_SIDE) eq "netlist"} {
    read_sdc $sdc
    set mean [mean_clock_arrival $clock]
    puts [format "compare mean_arrival %.1f" $mean]
} else {
    set mean $::env(COMPARE_MEAN)
}
set shifted {}
foreach line [split $text \n] {
    if {[regexp {^(set_(input|output)_delay \{\*\}\$outside -(max|min) )([-\d.]+)(.*)$} $line -> head kind - value tail]} {
        set value [expr {$kind eq "input" ? $value + $mean : $value - $mean}]
        set line "$head[format %.3f $value]$tail"
    }
    lappend shifted $line
}
set sdc $::env(COMPARE_OUT).sdc
set file [open $sdc w]
puts $file [join $shifted \n]
close $file
read_sdc $sdc
set_propagated_clock [all_clocks]

# worst slack per port group, into the lane's registers and out of them
proc worst {kind args} {
    set paths [find_timing_paths -path_delay $kind -group_path_count 1 {*}$args]
    if {![llength $paths]} { return "-" }
    format %.1f [get_property [lindex $paths 0] slack]
}
set out [open $::env(COMPARE_OUT) w]
foreach group {disp_* cfg_* flush_* core_rst_n wake_* partner_a_issue_* partner_b_issue_* partner_a_result*
               partner_b_result* rf_rdata* bypass_data* scan_in* issue_* rf_raddr* res_* bypass_request_* cmp_*
               scan_out*} {
    set inputs [get_ports $group -filter "direction == input"]
    set outputs [get_ports $group -filter "direction == output"]
    foreach kind {max min} {
        if {[llength $inputs]} { puts $out "$group in $kind [worst $kind -from $inputs]" }
        if {[llength $outputs]} { puts $out "$group out $kind [worst $kind -to $outputs]" }
    }
}
close $out

# and every port on its own, for the views' shifts
source $root/flow/views/port_groups.tcl
set out [open $::env(COMPARE_OUT).pins w]
report_port_slacks $out "$::env(COMPARE_SIDE) $mode $corner"
close $out
