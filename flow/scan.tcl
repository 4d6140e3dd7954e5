# ASAP7 has no scan command in the layout tool's reach, so flops are swapped and chained through the database

# each DFFHQN and DFFLQN becomes the SDFH or SDFL of the same size and threshold
proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [$block findNet scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master -> edge size kit]} continue
    set scan_master [$db findMaster "SDF${edge}x${size}_$kit"]
    set name [$inst getName]
    set group [$inst getGroup]
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set links {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} { lappend links [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $links {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
    if {$group ne "NULL"} { $group addInst $scan }
    if {$status ne "NONE"} {
      $scan setOrient $orient
      $scan setLocation $x $y
      $scan setPlacementStatus $status
    }
    incr swapped
  }
  puts "scan flops swapped: $swapped"
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term; break }
    }
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc scan_flops {clock} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[clock_root [$inst findITerm CLK]] eq $clock} { lappend flops $inst }
  }
  return $flops
}

# a serpentine through columns 10 um wide, north in even columns and south in odd ones
proc serpentine {flops} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int($x / 10000)}]
    set key [expr {$band % 2 ? -$y : $y}]
    lappend keyed [list $band $key $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# chains is a list of {clock port_index}; chains on one clock share its flops west to east
proc scan_stitch {chains} {
  set block [ord::get_db_block]
  set enable [$block findNet scan_en]
  set clocks {}
  foreach chain $chains {
    dict lappend clocks [lindex $chain 0] [lindex $chain 1]
  }
  dict for {clock indexes} $clocks {
    set flops {}
    foreach inst [scan_flops $clock] {
      lappend flops [list [lindex [$inst getLocation] 0] $inst]
    }
    set flops [lmap item [lsort -integer -index 0 $flops] { lindex $item 1 }]
    set share [expr {int(ceil([llength $flops] / double([llength $indexes])))}]
    set first 0
    foreach index $indexes {
      set chain [serpentine [lrange $flops $first [expr {$first + $share - 1}]]]
      incr first $share
      # the chain starts at the end nearer its scan input, and never ends on a synchronizer's first stage
      set pin [[$block findBTerm "scan_in\[$index\]"] getBBox]
      if {[distance $pin [lindex $chain end]] < [distance $pin [lindex $chain 0]]} { set chain [lreverse $chain] }
      if {[string match *stage1* [[lindex $chain end] getName]]} { set chain [lreverse $chain] }
      scan_connect $chain $index $enable
      puts "scan chain $index on $clock: [llength $chain] flops"
    }
  }
}

proc distance {box inst} {
  lassign [$inst getLocation] x y
  expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}
}

proc scan_connect {chain index enable} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # the output is gated by scan_en, so it stays low in functional mode
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set tie [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach term [$tie getITerms] {
      if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} { set used 1 }
    }
    if {!$used} { odb::dbInst_destroy $tie }
  }
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_L] "scan_out_gate_$index"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $enable
  [$gate findITerm Y] connect $port_net
  lassign [[lindex $chain end] getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}
