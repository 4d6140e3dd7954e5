create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode
# the chains shift in this mode
set_case_analysis 1 [get_ports scan_en]
# test mode holds every clock gate open
set_case_analysis 1 [get_ports test_mode]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the register file has a typical view only, so it carries 10% instead of 5%, and its setup and hold grow by 10% alike
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]

# drivers and loads
if {![info exists ::abstract_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional ports
set_input_delay {*}$outside -max 4000 [get_ports {disp_valid disp_data[*] disp_credit_in[*] res_ready restore_valid restore_block[*] restore_last restore_data[*] save_grant rst_n cfg_hevc cfg_lane[*]}]
set_input_delay {*}$outside -min 0 [get_ports {disp_valid disp_data[*] disp_credit_in[*] res_ready restore_valid restore_block[*] restore_last restore_data[*] save_grant rst_n cfg_hevc cfg_lane[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {disp_out_valid disp_out_data[*] disp_credit[*] res_valid res_kind[*] res_slot[*] res_tag[*] res_rate[*] restore_req restore_table[*] restore_mask[*] save_req save_table[*] save_valid save_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {disp_out_valid disp_out_data[*] disp_credit[*] res_valid res_kind[*] res_slot[*] res_tag[*] res_rate[*] restore_req restore_table[*] restore_mask[*] save_req save_table[*] save_valid save_data[*]}]
