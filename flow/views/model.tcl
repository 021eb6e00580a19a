set corner $::env(VIEWS_CORNER)
set inputs $::env(VIEWS_INPUTS)
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set lanes {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7}
foreach name [list $inputs/top.v $inputs/lane.v $inputs/lane.spef $views/ieu.spef $views/ieu_func.sdc] {
    if {![file readable $name]} { error "model: missing $name" }
}

# kit views of this corner alone, or the fast model takes the slow clock-to-output
set platform $::env(FLOW_HOME)/platforms/asap7
set process [string toupper $corner]
set kit [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_${process}_nldm_2*.lib*]]
if {[llength $kit] != 10} { error "model: expected ten kit views at $process, found [llength $kit]" }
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

# The neighbours' functional constraints without driving cells, which the model would count into every arc. scan_en
# is left free so that the one model also holds the scan ports' arcs for the shift mode.
set file [open $views/ieu_func.sdc]
set text [read $file]
close $file
if {![regsub -all -line {^set_driving_cell .*$} $text {} text]} { error "model: no set_driving_cell to leave out" }
if {![regsub -all -line {^set_case_analysis 0 \[get_ports scan_en\]$} $text {} text]} {
    error "model: no case analysis on scan_en to leave out"
}
set file [open $work/model_$corner.sdc w]
puts -nonewline $file $text
close $file
read_sdc $work/model_$corner.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ieu_$corner -cell_name ieu $work/ieu_$corner.written.lib
