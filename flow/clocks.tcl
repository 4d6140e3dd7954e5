# early and late arrival of the rising clock at a pin, in one scene
proc clock_window {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in $scene"
  }
  list $early $late
}

proc clock_arrival {pin scene side} {
  lindex [clock_window $pin $scene] [expr {$side eq "early" ? 0 : 1}]
}

proc iterm_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_register {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

# registers that reach a macro's inputs through at most four gates
proc feeding_registers {inst} {
  set found {}
  set seen {}
  set front {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend front [$iterm getNet] }
  }
  for {set depth 0} {$depth < 5 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set cell [$driver getInst]
        if {[is_register $cell]} {
          dict set found [$cell getName] $cell
        } elseif {![[$cell getMaster] isBlock]} {
          foreach input [$cell getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
          }
        }
      }
    }
    set front $next
  }
  dict values $found
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# nets of the tree that carry the rising edge upright; clock gates end a branch
proc tree_nets {} {
  set nets {}
  set front [list [list [[ord::get_db_block] findNet clk] 0]]
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item net inverted
      if {!$inverted} { lappend nets $net }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master]} continue
        set output [driver_of_inst [$iterm getInst]]
        if {$output ne ""} {
          lappend next [list [$output getNet] [expr {[string match INV* $master] ? !$inverted : $inverted}]]
        }
      }
    }
    set front $next
  }
  return $nets
}

proc driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return ""
}

proc net_arrival {net scene} {
  set driver [driver_of $net]
  if {$driver eq ""} { return 0.0 }
  clock_arrival [iterm_pin $driver] $scene late
}

proc distance_um {box net} {
  set driver [driver_of $net]
  if {$driver eq ""} { return 1e9 }
  set other [[$driver getInst] getBBox]
  ord::dbu_to_microns [expr {abs([$box xCenter] - [$other xMin]) + abs([$box yCenter] - [$other yMin])}]
}

# lead at FF of each macro's clock pins over the earliest register that feeds it
proc macro_lead {inst} {
  set launch [earliest_register $inst]
  set capture -1e9
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
      if {[$iterm getNet] ne "NULL"} { set capture [expr {max($capture, [clock_arrival [iterm_pin $iterm] ff late])}] }
    }
  }
  list $launch $capture [expr {$launch - $capture}]
}

proc earliest_register {inst} {
  set launch 1e9
  foreach reg [feeding_registers $inst] {
    set launch [expr {min($launch, [clock_arrival [get_pins [$reg getName]/CLK] ff early])}]
  }
  return $launch
}

# the builder gives each macro a leaf of its own, balanced with the registers; those leaves then move onto a branch of
# their own from the clock port, so the main tree keeps its load, and the branch gets buffers until the lead is no larger than needed
proc hang_macros {lead} {
  set block [ord::get_db_block]
  set clock [$block findNet clk]
  set leaves {}
  set macros {}
  set index 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk rclk wclk}} { lappend pins $iterm }
    }
    set net [[lindex $pins 0] getNet]
    foreach iterm $pins {
      if {[$iterm getNet] ne $net} { $iterm disconnect; $iterm connect $net }
    }
    if {[llength [$net getITerms]] != [llength $pins] + 1} {
      incr index
      set box [[lindex $pins 0] getBBox]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [lmap iterm $pins { iterm_pin $iterm }] \
        -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]] \
        -buffer_name macro_clock_leaf_$index -net_name macro_clock_leaf_$index
      set net [[lindex $pins 0] getNet]
    }
    set leaf [[driver_of $net] getInst]
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $clock
    lappend leaves $leaf
    lappend macros $inst
  }

  # leaves in groups of four from west to east, each group behind a head amid its leaves, and every head behind one
  # repeater halfway from the clock port, since the long wires cost more than the cells
  set ordered [lsort -integer -index 0 [lmap leaf $leaves { list [lindex [$leaf getLocation] 0] $leaf }]]
  set heads {}
  for {set first 0} {$first < [llength $ordered]} {incr first 4} {
    set group [lmap item [lrange $ordered $first [expr {$first + 3}]] { lindex $item 1 }]
    set x 0
    set y 0
    foreach leaf $group {
      lassign [$leaf getLocation] lx ly
      set x [expr {$x + $lx / double([llength $group])}]
      set y [expr {$y + $ly / double([llength $group])}]
    }
    lappend heads [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [lmap leaf $group { get_pins [$leaf getName]/A }] \
      -location [list [ord::dbu_to_microns [expr {int($x)}]] [ord::dbu_to_microns [expr {int($y)}]]] \
      -buffer_name macro_clock_head -net_name macro_clock]
    lappend centres [list $x $y]
  }
  set port [[$block findBTerm clk] getBBox]
  set x [expr {([$port xCenter] + [tcl::mathop::+ {*}[lmap centre $centres { lindex $centre 0 }]] / [llength $centres]) / 2}]
  set y [expr {([$port yCenter] + [tcl::mathop::+ {*}[lmap centre $centres { lindex $centre 1 }]] / [llength $centres]) / 2}]
  set repeater [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [lmap head $heads { get_pins [get_full_name $head]/A }] \
    -location [list [ord::dbu_to_microns [expr {int($x)}]] [ord::dbu_to_microns [expr {int($y)}]]] \
    -buffer_name macro_clock_repeater -net_name macro_clock_trunk]
  set branch [concat [list $repeater] $heads]
  estimate_parasitics -placement

  # each added buffer takes about 10 ps at FF from the lead
  for {set added 0} {$added < 12} {incr added} {
    set least [tcl::mathfunc::min {*}[lmap inst $macros { lindex [macro_lead $inst] 2 }]]
    if {$least < $lead + 10} break
    set first [[ord::get_db_block] findInst [get_full_name [lindex $branch 0]]]
    lassign [$first getLocation] bx by
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [get_full_name [lindex $branch 0]]/A] \
      -location [list [ord::dbu_to_microns $bx] [ord::dbu_to_microns $by]] \
      -buffer_name macro_clock_delay -net_name macro_clock_delay]
    set branch [linsert $branch 0 $buffer]
    estimate_parasitics -placement
  }
  foreach cell [concat $branch [lmap leaf $leaves { get_cells [$leaf getName] }]] { set_dont_touch $cell }
  puts "macro branch: [llength $branch] buffers ahead of [llength $leaves] leaves, least lead [format %.1f $least] ps at FF"
}

proc append_line {file text} {
  set channel [open $file a]
  puts $channel $text
  close $channel
}

# insertion and skew over the register clock pins, taken from the timer pin by pin
proc report_tree {file} {
  set pins {}
  set block [ord::get_db_block]
  foreach pin [all_registers -clock_pins] {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {![[$inst getMaster] isBlock]} { lappend pins $pin }
  }
  append_line $file [format "%-8s %8s %10s %10s %10s %10s %10s" corner pins "early min" "late max" "mean" "skew" "spread"]
  foreach scene {ss ff} {
    set low 1e9
    set high -1e9
    set sum 0
    set mid_low 1e9
    set mid_high -1e9
    foreach pin $pins {
      lassign [clock_window $pin $scene] early late
      set mid [expr {($early + $late) / 2}]
      set low [expr {min($low, $early)}]
      set high [expr {max($high, $late)}]
      set mid_low [expr {min($mid_low, $mid)}]
      set mid_high [expr {max($mid_high, $mid)}]
      set sum [expr {$sum + $mid}]
    }
    append_line $file [format "%-8s %8d %10.1f %10.1f %10.1f %10.1f %10.1f" $scene [llength $pins] \
      $low $high [expr {$sum / [llength $pins]}] [expr {$high - $low}] [expr {$mid_high - $mid_low}]]
  }
}

# a macro whose clock comes less than floor ps ahead of its registers at FF stops the stage
proc report_macro_leads {floor file} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend names [$inst getName] }
  }
  append_line $file [format "%-40s %12s %12s %8s" macro "registers" "macro clock" "lead"]
  set short {}
  foreach name $names {
    lassign [macro_lead [[ord::get_db_block] findInst $name]] launch capture lead
    append_line $file [format "%-40s %12.1f %12.1f %8.1f" $name $launch $capture $lead]
    if {$lead < $floor} { lappend short $name }
  }
  if {[llength $short]} { error "macro clocks under $floor ps ahead at FF: $short" }
}
