# early and late arrival of the rising clock at a pin, in one scene
proc clock_window {pin scene {clock clk}} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin] in $scene"
  }
  list $early $late
}

proc clock_arrival {pin scene side} {
  lindex [clock_window $pin $scene] [expr {$side eq "early" ? 0 : 1}]
}

proc iterm_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# clock pins of the register files and memories
proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk rclk wclk}} { lappend pins [iterm_pin $iterm] }
    }
  }
  return $pins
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

# lead at FF of each macro's clock pins over the earliest register that feeds it
proc macro_lead {inst} {
  set launch [earliest_register $inst]
  set capture -1e9
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
      set capture [expr {max($capture, [clock_arrival [iterm_pin $iterm] ff late])}]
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

proc append_line {file text} {
  set channel [open $file a]
  puts $channel $text
  close $channel
}

# insertion and skew over the register clock pins, taken from the timer pin by pin
proc report_tree {file {clock ""}} {
  set pins {}
  set block [ord::get_db_block]
  set only [expr {$clock eq "" ? {} : [list -clock $clock]}]
  if {$clock eq ""} { set clock clk }
  foreach pin [all_registers -clock_pins {*}$only] {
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
      lassign [clock_window $pin $scene $clock] early late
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

# a macro whose clock comes less than floor ps ahead of its registers at FF is listed, and stops the stage if stop is set
proc report_macro_leads {floor file {stop 1}} {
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
  if {[llength $short]} {
    append_line $file "under $floor ps ahead at FF: $short"
    if {$stop} { error "macro clocks under $floor ps ahead at FF: $short" }
  }
}
