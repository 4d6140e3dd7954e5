read_db $::env(PLACED_DB)

# scan outputs are compared by the scan tests, and taps have no function
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL_*} $::env(NETLIST)
