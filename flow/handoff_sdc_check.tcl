source flow/setup.tcl
read_db $out/$::env(FINAL_STAGE).odb

# the hand-off SDC alone, in a session that never sources the helper
read_sdc $::env(HANDOFF_SDC)
if {[info commands at_mean_arrival] ne ""} {
  error "$::env(HANDOFF_SDC) still loads the clock-arrival helper"
}
write_sdc -no_timestamp $::env(SDC_RECORD)
