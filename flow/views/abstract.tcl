set inputs $::env(VIEWS_INPUTS)
set work $::env(VIEWS_WORK)
foreach name [list $inputs/top.def $inputs/lane.lef] {
    if {![file readable $name]} { error "abstract: missing $name" }
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $inputs/lane.lef
read_def $inputs/top.def

write_abstract_lef -bloat_occupied_layers $work/ieu.abstract.lef
