set root [file normalize [file dirname [info script]]/../..]
source $root/flow/views/port_groups.tcl
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set views $::env(VIEWS_DIR)
set model $::env(VIEWS_MODEL)
set harness $::env(VIEWS_HARNESS)
foreach name [list $model $harness $views/ieu_$mode.sdc $views/ieu_insertion.txt] {
    if {![file readable $name]} { error "harness: missing $name" }
}

# kit views of the corner for the drivers, and the cluster's model in a harness with the same ports
set platform $::env(FLOW_HOME)/platforms/asap7
set process [string toupper $corner]
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_${process}_nldm_2*.lib*]] {
    read_liberty $file
}
read_liberty $model
read_verilog $harness
link_design ieu_harness
source $views/ieu_$mode.sdc

# The chip's tree delivers core_clk early by the cluster's mean insertion delay. The clock is propagated, because on
# an ideal clock the layout tool adds the model's own clock tree path to a latency set on its pin.
set file [open $views/ieu_insertion.txt]
set insertion ""
foreach line [split [read $file] "\n"] {
    if {[lindex $line 1] eq $corner} { set insertion [lindex $line 2] }
}
close $file
if {$insertion eq ""} { error "harness: no insertion delay at $corner" }
set_propagated_clock [all_clocks]
set_clock_latency [expr {-$insertion}] [get_pins u_ieu/core_clk]

set file [open $::env(VIEWS_GROUPS) w]
report_port_groups $file $mode "harness $mode $corner"
close $file
if {[info exists ::env(VIEWS_PINS)]} {
    set file [open $::env(VIEWS_PINS) w]
    report_port_slacks $file "harness $mode $corner"
    close $file
}
