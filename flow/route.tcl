source flow/setup.tcl
source flow/clocks.tcl
source flow/ports.tcl
# wire estimates follow the extraction rules, so that repair before routing sees the clock and data delays as routed
set_extraction_rules_file $platform/rcx_patterns.rules

source flow/reroute.tcl
read_db $out/4_grt.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# fill before the router, so that the wires make room for the decap cells' metal; every threshold has its own fill,
# since a gap takes the implant of its neighbours
set fill {}
foreach vt {L R SL} {
  lappend fill DECAPx10_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt
  lappend fill DECAPx1_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill
global_connect
check_placement -verbose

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
if {$level eq "ctx_top"} {
  global_route -allow_congestion
} else {
  global_route
}
# ASAP7 has no antenna rules, so the router's own cure has nothing to do
detailed_route -output_drc $out/reports/route_drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1
reroute_violations $out/reports/route_drc.rpt

# timing on extracted wires, mended in a round whose new and changed nets alone are routed again
proc repair_round {spef fill} {
  global out platform level
  remove_fillers
  global_route -start_incremental
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
  # the scan enable tree meets its slew limit on estimates and misses it on extracted wires, so it is repaired here too
  unset_case_analysis [get_ports {scan_en test_mode}]
  # 10 ps of slew in hand, since the last route can lengthen a repaired net
  repair_design -slew_margin 10
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  # 8 ps of setup in hand, since sign-off's extraction read a store input path 4 ps worse than this one (run R25)
  if {$level eq "ctx_top"} {
    repair_timing -setup -setup_margin 8 -skip_last_gasp
    unset_dont_use [get_lib_cells HB*]
    repair_timing -hold -hold_margin 3
    set_dont_use [get_lib_cells HB*]
  } else {
    repair_timing -setup -hold -setup_margin 8 -hold_margin 3 -skip_last_gasp
  }
  buffer_bare_ports {clk pclk scan_en test_mode}
  detailed_placement
  filler_placement $fill
  global_connect
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $out/reports/route_drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1
  reroute_violations $out/reports/route_drc.rpt
}

proc final_extraction {} {
  global out platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/5_route.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $out/5_route.spef
  }
}

set_dont_touch [get_cells clkbuf_*]
repair_round $out/5_1_route.spef $fill

# the database and DEF come before extraction, which drops the router's patches
write_db $out/5_route.odb
write_def $out/5_route.def
write_verilog $out/5_route.v

# the timer sees the extraction only once it is read back, one corner at a time
final_extraction

# the last route can lengthen a net far past its repair (a store macro address took 421 ps of wire, 43 ps short), so
# a miss gets up to three more rounds; a round of the top takes about half a minute, and the rounds took its fixed
# sequencer from -162.45 to -149.00 ps, where a tenth of the period had kept them out (run R34)
for {set round 2} {$round <= 4} {incr round} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  if {$setup >= 0 && $hold >= 0} break
  puts [format "repair round %d: setup %.2f ps, hold %.2f ps" $round $setup $hold]
  repair_round $out/5_${round}_route.spef $fill
  write_db $out/5_route.odb
  write_def $out/5_route.def
  write_verilog $out/5_route.v
  final_extraction
}

for {set round 0} {$round < 3 && [sta::max_slew_violation_count] > 0} {incr round} {
  slew_round $fill
  write_db $out/5_route.odb
  write_def $out/5_route.def
  write_verilog $out/5_route.v
  final_extraction
}

set report $out/reports/route.rpt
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
  # routing moves the macros' clock arrivals by up to 60 ps against the estimate, so the lead is reported here and
  # held at the clock tree stage, while sign-off judges the hold that it serves
  report_macro_leads 30 $report 0
}
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} > $out/reports/route_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 > $out/reports/route_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/route_electrical.rpt
