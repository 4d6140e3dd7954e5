source flow/setup.tcl
source flow/clocks.tcl
source flow/reroute.tcl
set_extraction_rules_file $platform/rcx_patterns.rules

read_db $::env(A0_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set gate_limit $::env(B0_GATE_LIMIT)

# A0 placement
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# gate list: ports, then one instance a statement
set channel [open $::env(B0_GATES)]
set text [read $channel]
close $channel
regsub -all {//[^\n]*} $text {} text
set ports [dict create]
set gates {}
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {$statement eq "" || $statement eq "endmodule"} continue
  if {[regexp {^module\s} $statement]} {
    foreach {match direction name} [regexp -all -inline {(input|output)\s+wire\s+(\\\S+|[A-Za-z_]\w*)} $statement] {
      dict set ports [string trimleft $name \\] $direction
    }
    continue
  }
  if {[regexp {^wire\s+[A-Za-z_]\w*$} $statement]} continue
  if {![regexp {^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)$} $statement -> master gate body]} {
    error "b0: statement not understood: $statement"
  }
  set gate [string trimleft $gate \\]
  set pins [dict create]
  foreach {match pin signal} [regexp -all -inline {\.(\w+)\s*\(\s*(\\\S+|[A-Za-z_]\w*)\s*\)} $body] {
    dict set pins $pin [string trimleft $signal \\]
  }
  if {[dict size $pins] != [regexp -all {\.\w+\s*\(} $body]} {
    error "b0: pins of $gate not understood: $body"
  }
  if {[$db findMaster $master] eq "NULL"} { error "b0: $gate has no master $master" }
  lappend gates $gate
  set gate_master($gate) $master
  set gate_pins($gate) $pins
}
if {![dict size $ports]} { error "b0: the gate list has no ports" }
puts "b0: [llength $gates] gates, [dict size $ports] ports"
if {[llength $gates] > $gate_limit} {
  error "b0: [llength $gates] gates, more than $gate_limit"
}

proc is_output {master pin} {
  set mterm [[[ord::get_db] findMaster $master] findMTerm $pin]
  if {$mterm eq "NULL"} { error "b0: $master has no pin $pin" }
  expr {[$mterm getIoType] eq "OUTPUT"}
}

proc is_flop {master} {
  string match SDF* $master
}

proc center {inst} {
  set box [$inst getBBox]
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
}

# an A0 pin named inst/pin
proc a0_iterm {name} {
  if {![regexp {^(.+)/([^/]+)$} $name -> inst_name pin]} { error "b0: port $name names no pin" }
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} { error "b0: no instance $inst_name in A0" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "b0: $inst_name has no pin $pin" }
  return $iterm
}

# the port behind a net through buffers and inverters, and whether it arrives inverted
proc net_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inverted] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return {} }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} { return {} }
    if {[string match INV* $master]} { set inverted [expr {!$inverted}] }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    if {[llength $inputs] != 1} { return {} }
    set net [lindex $inputs 0]
  }
  return {}
}

# signals of the list: clocks and scan pins stay as the spare has them, other ports are A0 pins, the rest are wires
set clocks {clk pclk}
set kept {scan_en scan_in}
set drivers [dict create]
set loads [dict create]
foreach gate $gates {
  dict for {pin signal} $gate_pins($gate) {
    set output [is_output $gate_master($gate) $pin]
    if {$signal in $clocks} {
      if {$pin ne "CLK" || ![is_flop $gate_master($gate)]} { error "b0: $gate/$pin on clock $signal" }
    } elseif {$signal in $kept} {
      if {![is_flop $gate_master($gate)] || $pin ni {SE SI}} { error "b0: $gate/$pin on $signal" }
    } elseif {[dict exists $ports $signal]} {
      if {[dict get $ports $signal] eq "output" && !$output} { error "b0: output port $signal on input $gate/$pin" }
      if {[dict get $ports $signal] eq "input" && $output} { error "b0: input port $signal driven by $gate/$pin" }
      a0_iterm $signal
    } elseif {$output} {
      if {[dict exists $drivers $signal]} { error "b0: wire $signal has two drivers" }
      dict set drivers $signal [list $gate $pin]
    } else {
      dict lappend loads $signal [list $gate $pin]
    }
  }
}
dict for {signal list} $loads {
  if {![dict exists $drivers $signal]} { error "b0: wire $signal has no driver" }
}

# every gate's connections: A0 pins by place, other gates by name
foreach gate $gates {
  set fixed_points($gate) {}
  set neighbours($gate) {}
  dict for {pin signal} $gate_pins($gate) {
    if {$signal in $clocks || $signal in $kept} continue
    if {[dict exists $ports $signal]} {
      lappend fixed_points($gate) [center [[a0_iterm $signal] getInst]]
    } elseif {[dict exists $drivers $signal]} {
      foreach end [concat [list [dict get $drivers $signal]] [expr {[dict exists $loads $signal] ? [dict get $loads $signal] : {}}]] {
        set other [lindex $end 0]
        if {$other ne $gate && $other ni $neighbours($gate)} { lappend neighbours($gate) $other }
      }
    }
  }
}

# unused spares: gates with every input on the cluster's tie and no load, flops with data on the tie
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} continue
  set master [[$inst getMaster] getName]
  if {[string match TIELO* $master]} continue
  set tie spare_${cluster}_low
  set unused 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [[$iterm getMTerm] getName]
      if {[is_flop $master] && $pin ne "D"} continue
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $tie} { set unused 0 }
    } elseif {[$iterm isOutputSignal] && ![is_flop $master] && [$iterm getNet] ne "NULL"} {
      if {[llength [[$iterm getNet] getITerms]] > 1} { set unused 0 }
    }
  }
  if {!$unused} continue
  set clock ""
  if {[is_flop $master]} {
    set source [net_source [[$inst findITerm CLK] getNet]]
    set enable [net_source [[$inst findITerm SE] getNet]]
    if {[llength $source] && ![lindex $source 1] && $enable eq {scan_en 0}} { set clock [lindex $source 0] }
    if {$clock eq ""} continue
  }
  lappend free [list [$inst getName] $master $clock {*}[center $inst]]
}
puts "b0: [llength $free] unused spares"

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# placed connections of a gate, were it at point
proc gate_points {gate} {
  global fixed_points neighbours assigned
  set points $fixed_points($gate)
  foreach other $neighbours($gate) {
    if {[info exists assigned($other)]} { lappend points [lrange $assigned($other) 3 4] }
  }
  return $points
}

proc cost {gate point} {
  set sum 0.0
  foreach other [gate_points $gate] {
    set sum [expr {$sum + [distance $point $other]}]
  }
  return $sum
}

proc gate_clock {gate} {
  global gate_pins gate_master
  if {![is_flop $gate_master($gate)]} { return "" }
  dict get $gate_pins($gate) CLK
}

# the nearest free spare of the gate's master and clock
proc best_spare {gate} {
  global free gate_master
  set best {}
  set best_cost 1e12
  foreach spare $free {
    lassign $spare name master clock
    if {$master ne $gate_master($gate) || $clock ne [gate_clock $gate]} continue
    set value [cost $gate [lrange $spare 3 4]]
    if {$value < $best_cost} {
      set best $spare
      set best_cost $value
    }
  }
  list $best $best_cost
}

proc take {gate spare} {
  global free assigned
  set free [lsearch -all -inline -not -exact $free $spare]
  set assigned($gate) $spare
}

proc give_back {gate} {
  global free assigned
  lappend free $assigned($gate)
  unset assigned($gate)
}

# greedy assignment, the gate with most placed connections first
set left $gates
while {[llength $left]} {
  set next ""
  set most 0
  foreach gate $left {
    set count [llength [gate_points $gate]]
    if {$count > $most} {
      set next $gate
      set most $count
    }
  }
  if {$next eq ""} { error "b0: gates with no placed connection: $left" }
  lassign [best_spare $next] spare
  if {![llength $spare]} { error "b0: no free spare for $next ($gate_master($next) [gate_clock $next])" }
  take $next $spare
  set left [lsearch -all -inline -not -exact $left $next]
}

# then each gate moves to a nearer free spare while any does
for {set pass 0} {$pass < 10} {incr pass} {
  set moves 0
  foreach gate $gates {
    set now [cost $gate [lrange $assigned($gate) 3 4]]
    set current $assigned($gate)
    give_back $gate
    lassign [best_spare $gate] spare value
    if {$value < $now - 0.001} {
      take $gate $spare
      incr moves
    } else {
      take $gate $current
    }
  }
  if {!$moves} break
}

# nets: a flop keeps its output net, which feeds the next scan input, and a gate's output gets a new one
proc new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} { error "b0: net $name exists in A0" }
  odb::dbNet_create $block $name
}

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock M4-M7
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) 0.25
set_global_routing_layer_adjustment M6-M7 0.1
global_route -start_incremental

# the spare gates are held from repair, and are let go while they are connected
set touched {}
set moved_pins {}
set used {}
foreach gate $gates {
  set inst [$block findInst [lindex $assigned($gate) 0]]
  lappend used [$inst getName]
  lappend touched spare_[lindex [split [$inst getName] _] 1]_low
  set held($gate) [$inst isDoNotTouch]
  $inst setDoNotTouch 0
}
foreach gate $gates {
  set inst [$block findInst [lindex $assigned($gate) 0]]
  dict for {pin signal} $gate_pins($gate) {
    if {$signal in $clocks || $signal in $kept} continue
    if {[dict exists $ports $signal] && ![is_output $gate_master($gate) $pin]} {
      lappend touched [[[a0_iterm $signal] getNet] getName]
    }
    if {[dict exists $ports $signal] && [dict get $ports $signal] eq "output"} {
      set iterm [a0_iterm $signal]
      lappend touched [[$iterm getNet] getName]
      lappend moved_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set touched [lsort -unique $touched]

# members of the A0 nets before the change
proc members {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
foreach name $touched {
  set before($name) [members [$block findNet $name]]
}

set output_net [dict create]
foreach gate $gates {
  set inst [$block findInst [lindex $assigned($gate) 0]]
  dict for {pin signal} $gate_pins($gate) {
    if {![is_output $gate_master($gate) $pin]} continue
    set iterm [$inst findITerm $pin]
    if {[is_flop $gate_master($gate)]} {
      set net [$iterm getNet]
      if {$net eq "NULL"} { error "b0: spare [$inst getName] has no output net" }
    } else {
      set net [new_net [expr {[dict exists $ports $signal] ? "b0_$gate" : "b0_$signal"}]]
      $iterm connect $net
    }
    dict set output_net $signal $net
    lappend touched [$net getName]
  }
}

foreach gate $gates {
  set inst [$block findInst [lindex $assigned($gate) 0]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    if {![dict exists $gate_pins($gate) $pin]} { error "b0: $gate leaves input $pin open" }
    set signal [dict get $gate_pins($gate) $pin]
    if {$signal in $clocks || $signal in $kept} continue
    if {[dict exists $ports $signal]} {
      set net [[a0_iterm $signal] getNet]
    } else {
      set net [dict get $output_net $signal]
    }
    $iterm disconnect
    $iterm connect $net
  }
}

# an output port's pin leaves its A0 net for the gate's output
dict for {signal direction} $ports {
  if {$direction ne "output"} continue
  set iterm [a0_iterm $signal]
  $iterm disconnect
  $iterm connect [dict get $output_net $signal]
}
set touched [lsort -unique $touched]
foreach gate $gates {
  [$block findInst [lindex $assigned($gate) 0]] setDoNotTouch $held($gate)
}

# only the spares and the moved pins may have joined or left an A0 net
foreach name [array names before] {
  set after [members [$block findNet $name]]
  foreach member [concat $before($name) $after] {
    if {($member in $before($name)) == ($member in $after)} continue
    lassign $member inst_name pin
    if {$inst_name ni $used && "$inst_name/$pin" ni $moved_pins} {
      error "b0: $inst_name/$pin changed net $name"
    }
  }
}

# a flop named as a register of the patched RTL takes that name, so that equivalence pairs it by name
set renamed [dict create]
foreach gate $gates {
  if {![is_flop $gate_master($gate)] || ![string match */* $gate]} continue
  if {[$block findInst $gate] ne "NULL"} { error "b0: instance $gate exists in A0" }
  set spare [lindex $assigned($gate) 0]
  [$block findInst $spare] rename $gate
  dict set renamed $gate $spare
}

foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "b0: [llength $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $out/reports/eco_drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1
reroute_violations $out/reports/eco_drc.rpt

# no cell added, removed, moved, flipped or resized
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $renamed $name]} { set name [dict get $renamed $name] }
  if {![dict exists $placed $name]} {
    lappend changed "$name added"
  } elseif {[dict get $placed $name] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    lappend changed "$name changed"
  }
}
if {[llength [$block getInsts]] != [dict size $placed]} {
  lappend changed "[expr {[dict size $placed] - [llength [$block getInsts]]}] removed"
}
if {[llength $changed]} {
  error "b0: placement differs from A0: [lrange $changed 0 9]"
}

write_db $out/6_eco.odb
write_def $out/6_eco.def
write_verilog $out/6_eco.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_eco.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out/6_eco.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

proc slack_through {pin delay scene} {
  set path [lindex [find_timing_paths -path_delay $delay -through [get_pins $pin] -scenes $scene] 0]
  if {$path eq ""} { error "b0: no $delay path through $pin in $scene" }
  get_property $path slack
}

# gates, their spares and the farthest connection of each
set report $out/reports/eco_gates.rpt
file delete $report
append_line $report [format "%-30s %-20s %-22s %8s %8s %9s %9s %9s" gate master spare x y farthest setup_ss hold_ff]
set worst_setup 1e9
set worst_hold 1e9
foreach gate $gates {
  lassign $assigned($gate) spare master clock x y
  set name [expr {[dict exists $renamed $gate] ? $gate : $spare}]
  set farthest 0.0
  foreach point [gate_points $gate] {
    set farthest [expr {max($farthest, [distance [list $x $y] $point])}]
  }
  set output [lindex [dict keys [dict filter $gate_pins($gate) script {pin signal} {is_output $master $pin}]] 0]
  set setup [slack_through $name/$output max ss]
  set hold [slack_through $name/$output min ff]
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_hold [expr {min($worst_hold, $hold)}]
  append_line $report [format "%-30s %-20s %-22s %8.2f %8.2f %9.2f %9.2f %9.2f" $gate $master $spare $x $y $farthest $setup $hold]
}
append_line $report [format "worst through the gates: setup %.2f ps at SS, hold %.2f ps at FF" $worst_setup $worst_hold]

set report $out/reports/eco.rpt
file delete $report
append_line $report "gates [llength $gates] of $gate_limit: [lmap gate $gates {lindex $assigned($gate) 0}]"
append_line $report "flops renamed [dict size $renamed]: [dict values $renamed]"
append_line $report "nets routed again [llength $touched]"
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
