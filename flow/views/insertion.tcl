set corner $::env(VIEWS_CORNER)
set inputs $::env(VIEWS_INPUTS)
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
foreach name [list $inputs/top.v $inputs/lane_$corner.lib $views/ieu.spef] {
    if {![file readable $name]} { error "insertion: missing $name" }
}

# kit views of the corner and the lane's view, as the top's own sign-off times it
set platform $::env(FLOW_HOME)/platforms/asap7
set process [string toupper $corner]
set kit [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_${process}_nldm_2*.lib*]]
if {[llength $kit] != 10} { error "insertion: expected ten kit views at $process, found [llength $kit]" }
foreach file $kit {
    read_liberty $file
}
read_liberty $inputs/lane_$corner.lib

read_verilog $inputs/top.v
link_design ieu
read_spef $views/ieu.spef
set ::clock_tree_built 1
source $::env(VIEWS_SDC)

# the mean arrival that the port budgets count from
set mean [mean_clock_arrival core_clk]
if {$mean <= 0} { error "insertion: no clock arrival at the top's registers" }
set file [open $work/insertion_$corner.txt w]
puts $file [format "core_clk %s %.1f" $corner $mean]
close $file
puts [format "insertion %s: core_clk reaches the top's registers %.1f ps after its pin, on average" $corner $mean]
