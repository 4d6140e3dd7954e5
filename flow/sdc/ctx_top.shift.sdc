create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# the chains shift in this mode
set_case_analysis 1 [get_ports scan_en]
# test mode holds every clock gate open
set_case_analysis 1 [get_ports test_mode]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# scan: chain 11 runs on pclk, the others on clk
for {set chain 0} {$chain < 11} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 4000 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb -max 4000 [get_ports {scan_in[11]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[11]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[11]}]

# functional ports on clk
set_input_delay {*}$core -max 4000 [get_ports {cand_valid cand_data[*] pass_in[*] dec_ready}]
set_input_delay {*}$core -min 0 [get_ports {cand_valid cand_data[*] pass_in[*] dec_ready}]
set_output_delay {*}$core -max 4000 [get_ports {cand_ready pass_out[*] dec_valid dec_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {cand_ready pass_out[*] dec_valid dec_data[*]}]

# APB
set_input_delay {*}$apb -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb -max 4000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# resets
# rst_n and presetn assert asynchronously and release through synchronizers, so each keeps only a bound of one core period
set_max_delay 841.7 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# crossings between clk and pclk
# chains never cross, and the functional crossings keep the bound they have in func
set_max_delay 841.7 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 841.7 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
