# run-time settings come from the Makefile's environment
set level $::env(LEVEL)
set out $::env(OUT_DIR)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}

# one corner a session, slow unless CORNER says otherwise: LVT first, then RVT and SLVT, then macros and blocks
# repair after the tree takes CORNERS (SS FF) into one session, since hold binds at FF and setup at SS
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
set scene {}
if {[llength $corners] > 1} {
  define_corners {*}[string tolower $corners]
}
foreach corner $corners {
  if {[llength $corners] > 1} {
    set scene [list -corner [string tolower $corner]]
  }
  foreach vt {LVT RVT SLVT} {
    read_liberty {*}$scene $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
      read_liberty {*}$scene $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
  }
  # flops and clock gates stay LVT
  read_liberty {*}$scene $lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
  # the partitions' views of this corner, so that hold at FF sees their fast arcs
  foreach lib [string map [list _ss.lib _[string tolower $corner].lib] $::env(BLOCK_LIBS)] {
    read_liberty {*}$scene $lib
  }
}

source $platform/setRC.tcl
# the platform's clock wire value is far above M5's, where the trunk runs
set_wire_rc -clock -layer M5

set_dont_use {
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
  DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_* ICG*_ASAP7_75t_*
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

set tap_master TAPCELL_ASAP7_75t_L
set site asap7sc7p5t
