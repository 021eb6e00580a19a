# clock
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# dispatch slot and credit
set dispatch [get_ports {disp_valid disp_opcode[*] disp_imm[*] disp_src1_* disp_src2_* disp_dst_* disp_rob[*]}]
set_input_delay {*}$outside -max 400 $dispatch
set_input_delay {*}$outside -min 0 $dispatch
set_output_delay {*}$outside -max 300 [get_ports disp_credit]
set_output_delay {*}$outside -min 0 [get_ports disp_credit]

# configuration, flush and reset
set_input_delay {*}$outside -max 250 [get_ports {cfg_enable cfg_throttle[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_enable cfg_throttle[*]}]
set_input_delay {*}$outside -max 250 [get_ports {flush_valid flush_rob[*]}]
set_input_delay {*}$outside -min 0 [get_ports {flush_valid flush_rob[*]}]
set_input_delay {*}$outside -max 300 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# repeated and partner tags
set_input_delay {*}$outside -max 250 [get_ports {wake_valid[*] wake_tag[*]}]
set_input_delay {*}$outside -min 0 [get_ports {wake_valid[*] wake_tag[*]}]
set_input_delay {*}$outside -max 400 [get_ports {partner_a_issue_* partner_b_issue_*}]
set_input_delay {*}$outside -min 0 [get_ports {partner_a_issue_* partner_b_issue_*}]
set_output_delay {*}$outside -max 831 [get_ports {issue_valid issue_tag[*] issue_rob[*]}]
set_output_delay {*}$outside -min 0 [get_ports {issue_valid issue_tag[*] issue_rob[*]}]

# register file
set_output_delay {*}$outside -max 760 [get_ports {rf_raddr_valid[*] rf_raddr[*]}]
set_output_delay {*}$outside -min 0 [get_ports {rf_raddr_valid[*] rf_raddr[*]}]
set_input_delay {*}$outside -max 600 [get_ports {rf_rdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rf_rdata[*]}]

# result bus and partner results
set_output_delay {*}$outside -max 901 [get_ports {res_valid res_tag[*] res_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_tag[*] res_data[*]}]
set_input_delay {*}$outside -max 350 [get_ports {partner_a_result[*] partner_b_result[*]}]
set_input_delay {*}$outside -min 0 [get_ports {partner_a_result[*] partner_b_result[*]}]

# late bypass
set_output_delay {*}$outside -max 781 [get_ports {bypass_request_valid[*] bypass_request_tag[*]}]
set_output_delay {*}$outside -min 0 [get_ports {bypass_request_valid[*] bypass_request_tag[*]}]
set_input_delay {*}$outside -max 350 [get_ports {bypass_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {bypass_data[*]}]

# completion events
set_output_delay {*}$outside -max 600 [get_ports cmp_*]
set_output_delay {*}$outside -min 0 [get_ports cmp_*]

# scan ports, used in shift only
# scan_en is held low in this mode, as at the cluster, because it only changes between shift and capture, never at
# speed. Its paths to the scan flops and to the clock gates' test enables are timed in the shift mode, where it is
# left free.
set_case_analysis 0 [get_ports scan_en]
set_input_delay {*}$outside -max 500 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
