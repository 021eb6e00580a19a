# port groups of each mode: name, direction, ports
set port_groups(func) {
    dispatch_in in {disp_valid disp_opcode disp_imm disp_src1_tag disp_src1_ready disp_src2_tag disp_src2_ready
        disp_dst_valid disp_dst_tag disp_rob}
    rf_address_out out {rf_raddr_valid rf_raddr}
    rf_data_in in {rf_rdata}
    result_out out {res_valid res_tag res_data}
    load_in in {ld_wake_valid ld_wake_tag ld_wake_rob ld_valid ld_tag ld_data}
    completion_out out {disp_credit cmp_valid cmp_rob cmp_branch cmp_taken cmp_mispredict cmp_last cmp_wake_valid
        cmp_wake_tag redir_valid redir_rob redir_taken}
}
set port_groups(shift) {
    scan_in in {scan_in}
    scan_out out {scan_out}
}

# worst setup and hold slack from each input group and to each output group, one line a group
proc report_port_groups {file mode label} {
    global port_groups
    foreach {name direction ports} $port_groups($mode) {
        set side [dict get {in -from out -to} $direction]
        set slacks {}
        foreach delay {max min} {
            set paths [find_timing_paths $side [get_ports $ports] -path_delay $delay -group_path_count 1]
            if {[llength $paths] == 0} { error "port groups: no $delay path $side $name" }
            lappend slacks [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
        }
        set line [format "group %s %s %s setup %.1f hold %.1f" $label $name $direction {*}$slacks]
        puts $line
        puts $file $line
    }
}

# worst slack at every data port, each edge apart, one line a port; "-" where no path reaches it
proc report_port_slacks {file label} {
    set clock_ports [get_ports -quiet [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]]
    set count 0
    foreach port [get_ports *] {
        if {[lsearch -exact $clock_ports $port] >= 0} continue
        if {[get_property $port direction] ni {input output}} continue
        set values {}
        foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            set slack [get_property $port $property]
            if {![string is double -strict $slack] || abs($slack) > 1e6} {
                lappend values -
            } else {
                lappend values [format %.2f $slack]
            }
        }
        puts $file [format "pin %s %s %s %s" $label [get_full_name $port] [get_property $port direction] [join $values " "]]
        incr count
    }
    if {$count == 0} { error "port slacks: no ports" }
}
