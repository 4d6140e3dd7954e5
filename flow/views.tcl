source flow/setup.tcl
set stage $::env(VIEW_STAGE)
read_db $out/$stage.odb

# no driving cell in the views, so the top reads the block's own arcs
set ::abstract_view 1
if {$stage eq "2_placed"} {
  read_sdc $::env(SDC_FILE)
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  # the routed stage's extraction, which the timer takes only from SPEF
  read_spef $out/$stage.spef
}

# scan_en is freed, since the func SDC holds it at 0 and the chain outputs' gates would then leave
# those pins without an arc for the top's shift mode
unset_case_analysis [get_ports scan_en]

set name ${level}_[string tolower $corner]
write_timing_model -library_name $name $out/views/$name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/views/$level.lef
}
