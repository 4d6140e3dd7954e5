proc block_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in {ctx_lane ctx_store}} { lappend pins [iterm_pin [$inst findITerm clk]] }
  }
  return $pins
}

# clock pins of the top's own registers on one clock, without the partitions
proc own_clock_pins {clock} {
  set block [ord::get_db_block]
  set pins {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {![[$inst getMaster] isBlock]} { lappend pins $pin }
  }
  return $pins
}

proc register_of {pin} {
  get_full_name [get_property $pin instance]
}

# clock pins of the registers that launch into or capture from the given pins or ports, by the timing graph, keyed by
# register name
proc registers_facing {objects} {
  set found {}
  foreach object $objects {
    set sink [expr {[get_property $object direction] eq "input"}]
    if {[get_property $object is_port]} { set sink [expr {!$sink}] }
    if {$sink} {
      set ends [get_fanin -to $object -startpoints_only -flat]
    } else {
      set ends [get_fanout -from $object -endpoints_only -flat]
    }
    foreach end $ends {
      if {[get_property $end is_port]} continue
      set name [register_of $end]
      if {[dict exists $found $name]} continue
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
      dict set found $name [iterm_pin [$inst findITerm CLK]]
    }
  }
  return $found
}

proc block_signal_pins {master} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk VDD VSS scan_en test_mode} || [$iterm getNet] eq "NULL"} continue
      lappend pins [iterm_pin $iterm]
    }
  }
  return $pins
}

# clock pins by group: registers at the lanes' pins, at the store's pins, at the west ports (candidates and pixel
# input), at the east ports (decisions and pixel output), and every other register of clk
proc register_groups {} {
  set facing [dict create]
  dict set facing lanes [registers_facing [block_signal_pins ctx_lane]]
  dict set facing store [registers_facing [block_signal_pins ctx_store]]
  dict set facing west [registers_facing [get_ports {cand_valid cand_data[*] cand_ready pass_in[*]}]]
  dict set facing east [registers_facing [get_ports {dec_ready dec_valid dec_data[*] pass_out[*]}]]
  set groups [dict create]
  set taken {}
  dict for {name members} $facing {
    dict set groups $name [dict values $members]
    set taken [dict merge $taken $members]
  }
  set rest {}
  foreach pin [own_clock_pins clk] {
    if {![dict exists $taken [register_of $pin]]} { lappend rest $pin }
  }
  dict set groups other $rest
  return $groups
}

# over a set of clock pins in one scene: the count, the earliest early and latest late arrival, the mean of the
# midpoints and their spread
proc arrival_stats {pins clock scene} {
  set low 1e9
  set high -1e9
  set mid_low 1e9
  set mid_high -1e9
  set sum 0
  foreach pin $pins {
    lassign [clock_window $pin $scene $clock] early late
    set mid [expr {($early + $late) / 2}]
    set low [expr {min($low, $early)}]
    set high [expr {max($high, $late)}]
    set mid_low [expr {min($mid_low, $mid)}]
    set mid_high [expr {max($mid_high, $mid)}]
    set sum [expr {$sum + $mid}]
  }
  list [llength $pins] $low $high [expr {$sum / [llength $pins]}] [expr {$mid_high - $mid_low}]
}

proc mean_arrival {pins scene {clock clk}} {
  lindex [arrival_stats $pins $clock $scene] 3
}

# the partitions' own insertion at SS, from the max_clock_tree_path of their clock pin in the views
proc view_latency {master} {
  foreach lib $::env(BLOCK_LIBS) {
    if {[file tail $lib] ne "${master}_ss.lib"} continue
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set pattern {pin\("clk"\).*?timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([-0-9.]+),}
    if {[regexp $pattern $text -> value]} {
      return $value
    }
    error "no max_clock_tree_path on the clock pin in $lib"
  }
  error "no SS view of $master in BLOCK_LIBS"
}

# worst slack of one kind between two sets of pins or cells, or an empty string where no path runs
proc worst_between {from to kind} {
  set paths [find_timing_paths -from $from -to $to -path_delay $kind -group_path_count 1]
  if {![llength $paths]} { return "" }
  get_property [lindex $paths 0] slack
}

# arrivals by group at both corners, the partitions' clock pins with their view insertion, and the worst setup and
# hold across each partition's edge
proc report_clock_groups {file groups} {
  append_line $file "clock arrivals by group (ps): skew runs from the earliest early to the latest late arrival, and"
  append_line $file "spread is that of the midpoints, whose mean is given"
  append_line $file [format "%-10s %-6s %6s %9s %9s %9s %9s %9s" group corner pins "early min" "late max" mean skew spread]
  set sets {}
  dict for {name pins} $groups {
    lappend sets $name clk $pins
  }
  lappend sets "all clk" clk [own_clock_pins clk] pclk pclk [own_clock_pins pclk]
  foreach {name clock pins} $sets {
    if {![llength $pins]} continue
    foreach scene {ss ff} {
      lassign [arrival_stats $pins $clock $scene] count low high mean spread
      append_line $file [format "%-10s %-6s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" $name $scene $count $low $high $mean \
        [expr {$high - $low}] $spread]
    }
  }

  append_line $file ""
  append_line $file "partition clock pins (ps; registers inside at the pin's arrival plus the view's insertion at SS)"
  append_line $file [format "%-10s %9s %9s %9s %9s %12s" pin "ss" "ff" "view ss" "inside ss" "top regs ss"]
  set all_mean [mean_arrival [own_clock_pins clk] ss]
  foreach pin [block_clock_pins] {
    set inst [[ord::get_db_block] findInst [register_of $pin]]
    set master [[$inst getMaster] getName]
    set view [view_latency $master]
    set ss [mean_arrival [list $pin] ss]
    set ff [mean_arrival [list $pin] ff]
    append_line $file [format "%-10s %9.1f %9.1f %9.1f %9.1f %12.1f" [$inst getName] $ss $ff $view \
      [expr {$ss + $view}] $all_mean]
  }

  append_line $file ""
  append_line $file "worst slack over both corners between the top's registers and each partition (ps), into the"
  append_line $file "partition and out of it"
  append_line $file [format "%-10s %10s %10s %10s %10s" partition "setup in" "hold in" "setup out" "hold out"]
  set own [get_cells -of_objects [own_clock_pins clk]]
  foreach pin [block_clock_pins] {
    set cell [get_cells [register_of $pin]]
    set row [list [register_of $pin]]
    foreach {from to kind} [list $own $cell max $own $cell min $cell $own max $cell $own min] {
      set slack [worst_between $from $to $kind]
      lappend row [expr {$slack eq "" ? "none" : [format %.1f $slack]}]
    }
    append_line $file [format "%-10s %10s %10s %10s %10s" {*}$row]
  }
}
