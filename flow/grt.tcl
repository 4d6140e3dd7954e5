source flow/setup.tcl
source flow/clocks.tcl
source flow/ports.tcl
# wire estimates follow the extraction rules, so that repair before routing sees the clock and data delays as routed
set_extraction_rules_file $platform/rcx_patterns.rules
read_db $out/3_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# the top takes settings of the layout tool's own for its wires over the partitions, which stand in the tools folder
if {$level eq "ctx_top"} {
  source tools/top_route.tcl
}

# the top's tree is balanced on M5's resistance, and with its leaves on M2 and M3 the registers' arrivals spread from
# 23 to 113 ps at global route (run R26), so the top's clock nets keep to M4 and above
set clock_layers $::env(ROUTING_LAYERS)
if {$level eq "ctx_top"} {
  set clock_layers M4-M7
}
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $clock_layers
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) 0.25
# the top's M6 and M7 run over the blocks, with no pin or cell under them, so they keep 90% of their tracks
if {$level eq "ctx_top"} {
  set_global_routing_layer_adjustment M6-M7 0.1
}
# the channel under lane 0 is full to a few gcell edges (2,585 nets across 2,818 tracks), and the top's incremental
# route after repair then stopped, so the top leaves those few edges to the detailed router
if {$level eq "ctx_top"} {
  global_route -congestion_report_file $out/reports/congestion.rpt -allow_congestion
} else {
  global_route -congestion_report_file $out/reports/congestion.rpt
}

# repair on the global routes, with the tree held as built; only the nets that the repair
# touched are routed again, so the repair's slack stands
estimate_parasitics -global_routing
set_dont_touch [get_cells clkbuf_*]
global_route -start_incremental
repair_design
# 15 ps of hold in hand for the routed wires, so that the repair round after routing adds few buffers
if {$level eq "ctx_top"} {
  repair_timing -setup -skip_last_gasp
  # the top's inputs need up to 150 ps of hold against registers late on the deep tree, which takes about ten fast
  # buffers a bit, so hold repair there may use the delay cells. A margin of 15 ps took 4,068 buffers, mostly
  # between neighbouring registers 5 to 12 ps clear of hold, and the channel then overflowed, so the top keeps 5 ps.
  unset_dont_use [get_lib_cells HB*]
  repair_timing -hold -hold_margin 5
  set_dont_use [get_lib_cells HB*]
} else {
  repair_timing -setup -hold -hold_margin 15 -skip_last_gasp
}
# repair can take a port's buffer out or hang a gate beside it
buffer_bare_ports {clk pclk scan_en test_mode}
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing

write_db $out/4_grt.odb
write_def $out/4_grt.def

set report $out/reports/grt.rpt
file delete $report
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
if {$level eq "ctx_top"} {
  source flow/ctx_top/clock_groups.tcl
  report_clock_groups $report [register_groups]
} else {
  report_tree $report
}
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} > $out/reports/grt_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 > $out/reports/grt_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/grt_electrical.rpt
