source flow/setup.tcl
source flow/clocks.tcl
source flow/ports.tcl
set_extraction_rules_file $platform/rcx_patterns.rules

source flow/reroute.tcl
read_db $out/5_route.odb
foreach corner {ss ff} {
  read_spef -corner $corner $out/5_route.spef
}
# the port budgets count from the mean clock arrival, which the SDC takes from the parasitics read before it
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set before [net_pins]

set setup_target [expr {double($::env(ECO_SETUP_PS))}]
set hold_target [expr {double($::env(ECO_HOLD_PS))}]

proc setup_slack {pin} {
  set paths [find_timing_paths -path_delay max -through $pin -scenes ss -group_path_count 100 -endpoint_path_count 1]
  set worst 1e9
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc hold_slack {pin} {
  set paths [find_timing_paths -path_delay min -through $pin -scenes ff -group_path_count 100 -endpoint_path_count 1]
  set worst 1e9
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# buffers that a hold or port buffer may become, in any threshold but no wider, so that no other cell moves
proc narrower_buffers {master} {
  set db [ord::get_db]
  set width [[$db findMaster $master] getWidth]
  set names {}
  foreach vt {L R SL} {
    foreach cell [get_lib_cells [list BUFx*_ASAP7_75t_$vt HB*_ASAP7_75t_$vt]] {
      set name [get_name $cell]
      if {$name eq $master || [string match BUFx*xp* $name]} continue
      if {[[$db findMaster $name] getWidth] <= $width} { lappend names $name }
    }
  }
  return $names
}

# setup ends under the target at SS, each path's hold and port buffers resized while its hold at FF keeps the target
set changed {}
# path objects go stale once the netlist changes, so each end's path is found again
set ends {}
foreach path [find_timing_paths -path_delay max -scenes ss -slack_max $setup_target -group_path_count 1000 -endpoint_path_count 1] {
  lappend ends [get_full_name [get_property $path endpoint]]
}
puts "eco: [llength $ends] ends under $setup_target ps of setup at SS"
foreach end $ends {
  set path [lindex [find_timing_paths -path_delay max -to [get_pins $end] -scenes ss] 0]
  set buffers {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set inst [get_cells -of_objects $pin]
    set name [get_full_name $inst]
    if {[regexp {^(hold|port_buffer)} $name] && [regexp {^(BUF|HB)} [get_property $inst ref_name]]} {
      lappend buffers $name [get_full_name $pin]
    }
  }

  foreach {name output} $buffers {
    set slack [setup_slack $output]
    if {$slack >= $setup_target} break
    set master [get_property [get_cells $name] ref_name]
    set hold [hold_slack $output]
    set best $master
    set best_score [expr {min($slack - $setup_target, $hold - $hold_target)}]
    set floor [expr {min($hold_target, $hold)}]
    foreach other [narrower_buffers $master] {
      replace_cell $name $other
      set hold [hold_slack $output]
      set score [expr {min([setup_slack $output] - $setup_target, $hold - $hold_target)}]
      if {$hold >= $floor && $score > $best_score} {
        set best $other
        set best_score $score
      }
    }
    replace_cell $name $best
    if {$best ne $master} {
      lappend changed $name
      puts [format "eco: %s %s to %s for %s, setup %.2f to %.2f ps, hold %.2f ps" $name $master $best $end \
        $slack [setup_slack $output] [hold_slack $output]]
    }
  }
}
puts "eco: [llength $changed] buffers resized"

# nets whose pins changed lose their wires and are routed again; a narrower cell leaves a gap for the filler
set fill {}
foreach vt {L R SL} {
  lappend fill DECAPx10_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt
  lappend fill DECAPx1_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set clock_layers $::env(ROUTING_LAYERS)
if {$level eq "ctx_top"} {
  set clock_layers M4-M7
}
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $clock_layers
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) 0.25
if {$level eq "ctx_top"} {
  set_global_routing_layer_adjustment M6-M7 0.1
}

if {[llength $changed]} {
  remove_fillers
  set block [ord::get_db_block]
  global_route -start_incremental
  detailed_placement
  set names {}
  dict for {name places} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $places} {
      lappend names $name
    }
  }
  puts "eco: [llength $names] nets routed again"
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  filler_placement $fill
  global_connect
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $out/reports/eco_drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1
  reroute_violations $out/reports/eco_drc.rpt
} else {
  file copy -force $out/reports/route_drc.rpt $out/reports/eco_drc.rpt
}

write_db $out/6_eco.odb
write_def $out/6_eco.def
write_verilog $out/6_eco.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_eco.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out/6_eco.spef
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set report $out/reports/eco.rpt
file delete $report
append_line $report "resized [llength $changed]: $changed"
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
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} > $out/reports/eco_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 > $out/reports/eco_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/eco_electrical.rpt
