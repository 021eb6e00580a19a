set root [file normalize [file dirname [info script]]/../..]
source $root/flow/views/port_groups.tcl

# The project's flat timing ends its session on negative slack. The groups are wanted then too, so its exit only
# records the status here.
rename exit flat_exit
set flat_status 0
proc exit {{status 0}} { set ::flat_status $status }
source $root/tests/signoff/flat_timing.tcl
rename exit {}
rename flat_exit exit
if {$flat_status} { puts "flat groups: the flat timing has negative slack in $mode at $corner" }

set file [open $::env(VIEWS_GROUPS) w]
report_port_groups $file $mode "flat $mode $corner"
close $file
if {[info exists ::env(VIEWS_PINS)]} {
    set file [open $::env(VIEWS_PINS) w]
    report_port_slacks $file "flat $mode $corner"
    close $file
}
