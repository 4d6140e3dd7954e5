source flow/setup.tcl
read_db $out/1_floorplan.odb
read_sdc $::env(SDC_FILE)
source flow/scan.tcl
source flow/spares.tcl

global_placement -timing_driven -density $::env(PLACE_DENSITY)
if {[file exists flow/$level/global_placed.tcl]} {
  source flow/$level/global_placed.tcl
}
write_db $out/2_1_global.odb
write_def $out/2_1_global.def

# spare clusters go in before the chains, which take their flops by location like any other
insert_spares $::env(SCAN_CHAINS)

# chains follow the global placement
scan_stitch $::env(SCAN_CHAINS)
global_connect
write_db $out/2_2_stitched.odb
write_def $out/2_2_stitched.def

# repair at the placement's wires
estimate_parasitics -placement
# wires over 120 um get buffers, which the pixel bus needs between the lanes
repair_design -max_wire_length 120
detailed_placement
# At the top, the setup repair below moved a spare flop of the cluster in the strip under the store 25 um away
# from its cluster (run R28), past the spares' reach, so there the spare cells stay where this legalization put them.
if {$level eq "ctx_top"} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
}
repair_timing -setup
detailed_placement
check_placement -verbose

write_db $out/2_placed.odb
write_def $out/2_placed.def
write_verilog $out/2_placed.v

file mkdir $out/reports
estimate_parasitics -placement
report_worst_slack -max > $out/reports/placed.rpt
report_tns >> $out/reports/placed.rpt
report_worst_slack -min >> $out/reports/placed.rpt
report_design_area >> $out/reports/placed.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} > $out/reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 > $out/reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/electrical.rpt
report_cell_usage > $out/reports/cells.rpt
report_checks -path_delay max -slack_max 0 -group_path_count 100000 -format end > $out/reports/setup_ends.rpt
