source flow/setup.tcl
source flow/geometry.tcl

read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC_FILE)

# die, macros and pins
source flow/$level/floorplan.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)

source flow/taps.tcl

# cells that a level places by hand come after the rows are cut, since tapcell leaves a row with placed cells whole
if {[file exists flow/$level/fixed_cells.tcl]} {
  source flow/$level/fixed_cells.tcl
}

source $::env(PDN_SCRIPT)
pdngen

source flow/scan.tcl
scan_swap
global_connect

write_db $out/1_floorplan.odb
write_def $out/1_floorplan.def
report_design_area
