create_clock -name clk -period 841.7 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# scan is off in functional mode
set_case_analysis 0 [get_ports scan_en]
# clock gates follow their enables in functional mode
set_case_analysis 0 [get_ports test_mode]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# candidates
set_input_delay {*}$core -max 460 [get_ports {cand_valid cand_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {cand_valid cand_data[*]}]
set_output_delay {*}$core -max 460 [get_ports cand_ready]
set_output_delay {*}$core -min 0 [get_ports cand_ready]

# reference-pixel bus
set_input_delay {*}$core -max 380 [get_ports {pass_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {pass_in[*]}]
set_output_delay {*}$core -max 380 [get_ports {pass_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {pass_out[*]}]

# decisions
set_input_delay {*}$core -max 340 [get_ports dec_ready]
set_input_delay {*}$core -min 0 [get_ports dec_ready]
set_output_delay {*}$core -max 340 [get_ports {dec_valid dec_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {dec_valid dec_data[*]}]

# APB
set_input_delay {*}$apb -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb -max 4000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# scan ports are idle in this mode and keep half a period on their chain's clock, pclk for chain 11
for {set chain 0} {$chain < 11} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 420 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 420 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb -max 5000 [get_ports {scan_in[11]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[11]}]
# scan_en is 0 here, so the partitions' scan flops never select the chain inputs that their views still time
set_false_path -setup -from [get_ports $core_scan_in]
# the partitions gate their chain outputs with scan_en, which their views cannot show
set_case_analysis 0 [get_pins -of_objects [get_cells {u_lane* u_store}] -filter {direction == output && name =~ scan_out*}]
set_output_delay {*}$apb -max 5000 [get_ports {scan_out[11]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[11]}]

# resets
# rst_n and presetn assert asynchronously and release through synchronizers, so each keeps only a bound of one core period
set_max_delay 841.7 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# crossings between clk and pclk
# the handshake holds address and data until the other side acknowledges, and status bits pass two-flop synchronizers,
# so a crossing needs only a bound of one core period and no hold check
set_max_delay 841.7 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 841.7 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
