# a port whose net holds no buffer, inverter or register, only logic gates, gets a buffer of its own; the clock and the
# constant test ports are left out
proc buffer_bare_ports {skip} {
  set index 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getName] in $skip || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set bare 1
    foreach iterm [$net getITerms] {
      if {[regexp {^(BUF|INV|HB|SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} { set bare 0 }
    }
    if {!$bare} continue
    incr index
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -buffer_name port_buffer_$index -net_name port_net_$index
    puts "buffered port [$bterm getName]"
  }
}
