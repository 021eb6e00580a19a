set root [file normalize [file dirname [info script]]/../..]
set build $root/build/ieu_lane
if {[info exists ::env(LANE_BUILD)]} { set build [file normalize $::env(LANE_BUILD)] }
source $root/flow/common/procs.tcl
set views $build/views
file mkdir $views

# one corner a session, or the fast view takes the slow clock-to-output
set corner $::env(LANE_CORNER)
set process [string toupper $corner]
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef} {
    read_lef $platform/lef/$lef
}
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_${process}_nldm_2*.lib*]] {
    read_liberty $file
}
read_db $build/final.odb

# the functional constraints without their driving cells, which the model would count into every arc
set source [open [flow_sdc ieu_lane func]]
set text [read $source]
close $source
set dropped [regsub -all -line {^set_driving_cell .*$} $text {} text]
if {!$dropped} { error "views: no set_driving_cell found to leave out" }
# and without the case analysis that holds scan_en low in func, so that the model keeps the scan_en arcs that the
# top times in shift
set held [regsub -all -line {^set_case_analysis .*scan_en.*$} $text {} text]
if {!$held} { error "views: no case analysis on scan_en found to leave out" }
set sdc [open $views/ieu_lane_func.sdc w]
puts -nonewline $sdc $text
close $sdc

# parasitics first, so that the SDC picks its reference register on the routed wires: the extraction with the cuts'
# resistance (flow/common/extract.tcl), the one that the top's ECO and the project's flat timing read
set spef $views/ieu_lane.spef
if {![file exists $spef]} { error "views: no extracted parasitics at $spef" }
read_spef $spef
set ::clock_tree_built 1
read_sdc $views/ieu_lane_func.sdc

write_timing_model -library_name ieu_lane_$corner -cell_name ieu_lane $views/ieu_lane_$corner.lib
report_worst_slack -max -digits 1 > $views/ieu_lane_$corner.slack.rpt
report_worst_slack -min -digits 1 >> $views/ieu_lane_$corner.slack.rpt

# the abstract does not change with the corner
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/ieu_lane.lef
}
