source flow/setup.tcl
source flow/clocks.tcl
source flow/ports.tcl
# wire estimates follow the extraction rules, so that repair before routing sees the clock and data delays as routed
set_extraction_rules_file $platform/rcx_patterns.rules
read_db $out/2_placed.odb
read_sdc $::env(SDC_FILE)
buffer_bare_ports {clk pclk scan_en test_mode}

if {$level eq "ctx_top"} {
  source flow/ctx_top/clock_tree.tcl
} else {
  # every macro input needs 55 ps of hold after derate, so the macros' clock pins are given a negative latency, which
  # the tree builder turns into skew: the register tree is made that much later at SS, and the macros lead by about a
  # third of it at FF. Without a skew limit timing repair keeps the tree.
  set_clock_latency -$::env(MACRO_LEAD) [macro_clock_pins]
  clock_tree_synthesis {*}$::env(CTS_ARGS)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# the tree's buffers are held from here on, so that repair spends no skew
set_dont_touch [get_cells clkbuf_*]

# the scan enable and test mode nets are constant in the constraints, which keeps them from repair until the
# constraints are read again
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

file mkdir $out/reports
report_worst_slack -max > $out/reports/cts_before_repair.rpt
report_tns >> $out/reports/cts_before_repair.rpt
report_worst_slack -min >> $out/reports/cts_before_repair.rpt

repair_design
# the last steps of setup repair would skew the tree again
repair_timing -setup -hold -hold_margin 5 -skip_last_gasp
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# the stage writes no database while a macro leads by less than 30 ps
set report $out/reports/cts.rpt
file delete $report
if {$level eq "ctx_top"} {
  report_clock_groups $report [register_groups]
} else {
  report_tree $report
  report_macro_leads 30 $report
}

write_db $out/3_cts.odb
write_def $out/3_cts.def

foreach corner {ss ff} {
  append_line $report "$corner setup"
  report_check_types -scenes $corner -max_delay >> $report
  append_line $report "$corner hold"
  report_check_types -scenes $corner -min_delay >> $report
}
report_worst_slack -max >> $report
report_tns >> $report
report_worst_slack -min >> $report
report_design_area >> $report
report_checks -path_delay max -scenes ss -group_path_count 10 -fields {slew cap input_pins fanout} > $out/reports/cts_setup_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 > $out/reports/cts_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/cts_electrical.rpt
