# The top's port budgets count from the mean clock arrival at its registers, with the lanes as blocks. Flat, the
# lanes' registers would move that mean, so this session finds the reference as the top's sign-off does.
set corner $::env(FLAT_CORNER)
foreach name [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_SDC) $::env(FLAT_LANE_LIB)] {
    if {![file readable $name]} { error "port reference: missing $name" }
}

# kit views of the corner and the lane's view
set corner_code [dict get {ss SS tt TT ff FF} $corner]
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
    foreach name [list AO_${vt}_${corner_code}_nldm_211120.lib.gz INVBUF_${vt}_${corner_code}_nldm_220122.lib.gz \
                      OA_${vt}_${corner_code}_nldm_211120.lib.gz SIMPLE_${vt}_${corner_code}_nldm_211120.lib.gz \
                      SEQ_${vt}_${corner_code}_nldm_220123.lib] {
        read_liberty $kit/asap7sc7p5t_$name
    }
}
read_liberty $::env(FLAT_LANE_LIB)

read_verilog $::env(FLAT_TOP_NETLIST)
link_design ieu
read_spef $::env(FLAT_TOP_SPEF)
set ::clock_tree_built 1
source $::env(FLAT_SDC)
if {![info exists outside] || [lsearch $outside -reference_pin] < 0} { error "port reference: the SDC set no reference pin" }

set index [expr {[lsearch $outside -reference_pin] + 1}]
set reference [lreplace $outside $index $index [get_full_name [lindex $outside $index]]]
set out [open $::env(FLAT_REFERENCE) w]
puts $out $reference
close $out
puts "port reference: $reference"
