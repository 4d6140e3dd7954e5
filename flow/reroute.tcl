# nets that the router leaves in violation lose their wires and are routed again, with every net that has a pin within
# 0.5 um of the violation, at most three times: at a macro's pin edge the two nets alone met again on the same tracks
proc reroute_violations {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round(0.5 * $dbu)}]
  for {set round 0} {$round < 3} {incr round} {
    set channel [open $report]
    set names {}
    set boxes {}
    foreach line [split [read $channel] \n] {
      if {[regexp {srcs:(.*)} $line -> sources]} {
        foreach source $sources {
          if {[regexp {^net:(.+)$} $source -> name]} { lappend names $name }
        }
      }
      if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        lappend boxes [list [expr {round($x0 * $dbu) - $margin}] [expr {round($y0 * $dbu) - $margin}] \
          [expr {round($x1 * $dbu) + $margin}] [expr {round($y1 * $dbu) + $margin}]]
      }
    }
    close $channel
    if {[llength $boxes]} {
      foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net isSpecial]} continue
          set pin [$iterm getBBox]
          foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {[$pin xMax] >= $x0 && [$pin xMin] <= $x1 && [$pin yMax] >= $y0 && [$pin yMin] <= $y1} {
              lappend names [$net getName]
            }
          }
        }
      }
    }
    set nets {}
    foreach name [lsort -unique $names] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { lappend nets $net }
    }
    if {![llength $nets]} return
    puts "routing again [llength $nets] nets in or beside a violation"
    foreach net $nets {
      odb::dbWire_destroy [$net getWire]
    }
    detailed_route -output_drc $report -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1
  }
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set places {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend places [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]
    }
    dict set pins [$net getName] $places
  }
  return $pins
}

# the last route can lengthen a net far past its slew limit, where the link wires crowd the channel (a link wire to
# the store took 243 um for 30 um of distance, run R30); sizing mends what it can, and the nets still over the limit
# are routed again with those whose pins the sizing changed
proc slew_round {fill} {
  global out
  remove_fillers
  set before [net_pins]
  global_route -start_incremental
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 10
  set names {}
  with_output_to_variable text {report_check_types -max_slew -violators}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend names [get_full_name [get_nets -of_objects [get_pins $name]]]
    }
  }
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  detailed_placement

  # the router keeps the wires that it finds, so a net whose pins changed or moved loses them
  dict for {name places} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $places} {
      lappend names $name
    }
  }
  set names [lsort -unique $names]
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "slew round: [llength $names] nets routed again"
  filler_placement $fill
  global_connect
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $out/reports/route_drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1
  reroute_violations $out/reports/route_drc.rpt
}
