# an input that meets any gate or register directly, or an output whose net holds no buffer, inverter or register, gets
# a buffer of its own; the clock and the constant test ports are left out
proc buffer_bare_ports {skip} {
  set index 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getName] in $skip || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set masters [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
    if {[$bterm getIoType] eq "INPUT"} {
      set bare [llength [lsearch -all -inline -not -regexp $masters {^(BUF|INV|HB)}]]
    } else {
      set bare [expr {![llength [lsearch -all -inline -regexp $masters {^(BUF|INV|HB|SDF|DFF)}]]}]
    }
    if {!$bare} continue
    incr index
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -buffer_name port_buffer_$index -net_name port_net_$index
    puts "buffered port [$bterm getName]"
  }
}
