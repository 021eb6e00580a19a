# scan clock on the core clock port
create_clock -name scan_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Every port at 40% of the period. scan_en is left free, so that its tree to the scan flops' SE pins and to the
# clock gates' test enables is timed here beside the chains.
set inputs [get_ports {disp_valid disp_opcode disp_imm disp_src1_tag disp_src1_ready disp_src2_tag disp_src2_ready \
  disp_dst_valid disp_dst_tag disp_rob rf_rdata ld_wake_valid ld_wake_tag ld_wake_rob ld_valid ld_tag ld_data \
  core_rst_n scan_en scan_in}]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
