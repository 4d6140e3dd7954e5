# gatesyn tools/synth.tcl LEVEL OUT_DIR, with the level's files in the environment that tools.mk sets

lassign $argv level out_dir
file mkdir $out_dir
set lib_dir $::env(LIB_DIR)

set_thread_count 8

# libraries: LVT first, so flops and clock buffers come from it
foreach tag {LVT RVT SLVT} {
  foreach group {INVBUF_ SIMPLE_ AO_ OA_} date {220122 211120 211120 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}${tag}_SS_nldm_${date}.lib.gz
  }
  if {$tag eq "LVT"} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
  }
}

# macros and hardened blocks last, since the first library sets the units
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}

# flops without a scan twin, latches, scan flops (swapped in at layout) and the platform's weak cells
set_dont_use {
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
  DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_* SDF*_ASAP7_75t_* ICG*_ASAP7_75t_*
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}
# the reset synchronizers at the top need the flop with an asynchronous clear, and stay off the scan chains
if {$::env(ALLOW_CELLS) ne ""} {
  unset_dont_use $::env(ALLOW_CELLS)
}

# registers pair by name with the RTL, for the sign-off check and for scan
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# units kept as modules carry their names onto every cell, so the layout can hold them to a region
if {$::env(KEEP_MODULES) ne ""} {
  set_keep_hierarchy -in_place {*}$::env(KEEP_MODULES)
}

# the level below and the macros stay instances, timed by their Liberty where one is read
set options {}
foreach box $::env(BLACKBOXES) {
  lappend options -blackbox $box
}
foreach dir $::env(RTL_INCLUDES) {
  lappend options -include $dir
}
read_rtl -top $level {*}$options {*}$::env(RTL_FILES)

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# the stages guide the equivalence check and leave the netlist as it is
file delete -force $out_dir/stages
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

write_netlist $out_dir/$level.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/paths.rpt
report_wns > $out_dir/wns.rpt
report_tns >> $out_dir/wns.rpt
