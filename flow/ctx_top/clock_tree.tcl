source flow/ctx_top/clock_groups.tcl

set block [ord::get_db_block]
set tap_cell BUFx16f_ASAP7_75t_SL
set delay_cell BUFx2_ASAP7_75t_L
set delay_tolerance 8.0

proc driven_net {inst} {
  [[[ord::get_db_block] findInst [get_full_name $inst]] findITerm Y] getNet
}

proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

# taps beside the port: one for the top's own registers and one for the partitions' clock pins
set port_box [[$block findBTerm clk] getBBox]
set root [list [microns [$port_box xMin]] [expr {[microns [$port_box yMin]] - 3.0}]]
insert_buffer -buffer_cell $tap_cell -net clk -location $root -buffer_name clkbuf_root -net_name clknet_root

set own [own_clock_pins clk]
set tap [insert_buffer -buffer_cell $tap_cell -load_pins $own -location $root -buffer_name clkbuf_own -net_name clknet_own]
set own_net [[driven_net $tap] getName]

# the tree builder takes the branch to the partitions through the gaps between the lanes. A trunk of buffers placed
# every 60 um along the channel reached the store's pin 400 ps after the port at SS, against 252 ps for this branch.
set partition_pins [block_clock_pins]
set tap [insert_buffer -buffer_cell $tap_cell -load_pins $partition_pins -location $root -buffer_name clkbuf_blocks \
  -net_name clknet_blocks]
set blocks_net [[driven_net $tap] getName]
detailed_placement

clock_tree_synthesis -clk_nets [list $own_net $blocks_net pclk]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The top's registers and those inside every partition are lined up at SS: each partition's pin comes ahead of the
# top's registers by the insertion of its view. The latest of them sets the target, and the others are delayed by a
# chain of delay cells at their tap, one cell at a time until they come within the tolerance.
proc delay_to {sink shift location insert} {
  set start [mean_arrival [list $sink] ss]
  set count 0
  while {[mean_arrival [list $sink] ss] - $start < $shift - $::delay_tolerance} {
    insert_buffer -buffer_cell $::delay_cell {*}$insert -location $location -buffer_name clkbuf_delay \
      -net_name clknet_delay
    estimate_parasitics -placement
    incr count
  }
  return $count
}

set own_arrival [mean_arrival $own ss]
set target $own_arrival
foreach pin $partition_pins {
  dict set view $pin [view_latency [[[$block findInst [register_of $pin]] getMaster] getName]]
  dict set inside $pin [expr {[mean_arrival [list $pin] ss] + [dict get $view $pin]}]
  set target [expr {max($target, [dict get $inside $pin])}]
}
puts [format "clock target %.1f ps at SS, the top's registers at %.1f" $target $own_arrival]
set count [delay_to [lindex $own 0] [expr {$target - $own_arrival}] $root [list -net $own_net]]
puts "top registers: $count delay cells"
foreach pin $partition_pins {
  set box [[$block findITerm [get_full_name $pin]] getBBox]
  set location [list [microns [$box xMin]] [microns [$box yMin]]]
  set count [delay_to $pin [expr {$target - [dict get $inside $pin]}] $location [list -load_pins [list $pin]]]
  puts "[register_of $pin]: $count delay cells"
}
detailed_placement
estimate_parasitics -placement

# the stage stops if legalizing the delay cells left a group off the target
dict set final top [mean_arrival $own ss]
foreach pin $partition_pins {
  dict set final [register_of $pin] [expr {[mean_arrival [list $pin] ss] + [dict get $view $pin]}]
}
dict for {name arrival} $final {
  if {abs($arrival - $target) > 2 * $delay_tolerance} {
    error [format "clock of %s at %.1f ps at SS, off the target of %.1f" $name $arrival $target]
  }
}
