source flow/setup.tcl
read_db $out/2_placed.odb

# no driving cell in the views, so the top reads the block's own arcs
set ::abstract_view 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

set name ${level}_[string tolower $corner]
write_timing_model -library_name $name $out/views/$name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/views/$level.lef
}
