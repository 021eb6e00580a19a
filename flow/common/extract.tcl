# Extraction of a routed DEF in OpenROAD, with the platform's RC rules, for the timing that the ECO rounds judge.
# Inputs by environment: EXTRACT_DEF, EXTRACT_SPEF and EXTRACT_LEFS (block abstracts, space-separated).
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance. The platform's RC settings give each cut's in kilohms; the
# extractor reads ohms from the layer.
set file [open $platform/setRC.tcl]
set cuts [regexp -all -inline -line {^set_layer_rc -via (V\d) -resistance (\S+)} [read $file]]
close $file
if {[llength $cuts] == 0} { error "extract: no cut resistance found in the platform's RC settings" }
foreach {line cut kilohms} $cuts {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
