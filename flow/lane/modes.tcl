set root [file normalize [file dirname [info script]]/../..]
set build $root/build/ieu_lane
if {[info exists ::env(LANE_BUILD)]} { set build [file normalize $::env(LANE_BUILD)] }
source $root/flow/common/procs.tcl

# the placed lane in another mode, for its constraints and slack
set mode $::env(LANE_MODE)
read_kit
read_db $build/3_place.odb
read_sdc [flow_sdc ieu_lane $mode]
source $platform/setRC.tcl
estimate_parasitics -placement
check_constraints
report_stage $build/3_place.$mode
