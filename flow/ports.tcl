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

# dispatch bus pins of a lane from south to north, each a west pin with the east pin at its height, where credits 12
# to 15 have none
proc bus_pin_pairs {} {
  set pairs [list {disp_valid disp_out_valid}]
  for {set i 0} {$i < 256} {incr i} {
    lappend pairs [list "disp_data\[$i\]" "disp_out_data\[$i\]"]
  }
  for {set i 0} {$i < 16} {incr i} {
    lappend pairs [list "disp_credit\[$i\]" [expr {$i < 12 ? "disp_credit_in\[$i\]" : ""}]]
  }
  return $pairs
}
