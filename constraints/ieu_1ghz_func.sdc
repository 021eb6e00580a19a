# core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# north edge: dispatch slots
set dispatch [get_ports {disp_valid disp_opcode disp_imm disp_src1_tag disp_src1_ready disp_src2_tag disp_src2_ready \
  disp_dst_valid disp_dst_tag disp_rob}]
set_input_delay {*}$outside -max 500 $dispatch
set_input_delay {*}$outside -min 0 $dispatch

# north edge: credits, completion, wakeup tags and redirect
set north_outputs [get_ports {disp_credit cmp_valid cmp_rob cmp_branch cmp_taken cmp_mispredict cmp_last \
  cmp_wake_valid cmp_wake_tag redir_valid redir_rob redir_taken}]
set_output_delay {*}$outside -max 610 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# north edge: scan
# scan_en is held low in this mode because it only changes between shift and capture, never at speed. Its paths to
# the scan flops and to the clock gates' test enables are timed in the shift mode, where it is left free.
set_case_analysis 0 [get_ports scan_en]
set_input_delay {*}$outside -max 500 [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -max 610 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

# south edge: register file
set_output_delay {*}$outside -max 610 [get_ports {rf_raddr_valid rf_raddr}]
set_output_delay {*}$outside -min 0 [get_ports {rf_raddr_valid rf_raddr}]
set_input_delay {*}$outside -max 445 [get_ports rf_rdata]
set_input_delay {*}$outside -min 0 [get_ports rf_rdata]

# south edge: result buses
set_output_delay {*}$outside -max 500 [get_ports {res_valid res_tag res_data}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_tag res_data}]

# south edge: reset
set_input_delay {*}$outside -max 500 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# east edge: load announcements and load results
set loads [get_ports {ld_wake_valid ld_wake_tag ld_wake_rob ld_valid ld_tag ld_data}]
set_input_delay {*}$outside -max 555 $loads
set_input_delay {*}$outside -min 0 $loads
