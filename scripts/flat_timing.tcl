set corner $::env(CORNER)
set mode $::env(MODE)
set build $::env(BUILD)
set out $::env(OUT)
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
set partitions {ctx_lane ctx_store}
set typical_macros {fakeregfile_128x64 fakeram7_64x256}
set start [clock seconds]

file mkdir $out
set result [open $out/result.txt w]
fconfigure $result -buffering line

proc step {text} {
  puts "flat timing: $text after [expr {[clock seconds] - $::start}] s"
}

# libraries of one corner
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro $typical_macros {
  read_liberty $lib_dir/$macro.lib
}

# last netlist of each level; only a routed level has a clock tree and parasitics
foreach level [concat $partitions ctx_top] {
  set stage($level) ""
  foreach candidate {6_eco 5_route 2_placed} {
    if {[file exists $build/$level/$candidate.v]} {
      set stage($level) $candidate
      break
    }
  }
  if {$stage($level) eq ""} {
    error "no netlist of $level under $build"
  }
  read_verilog $build/$level/$stage($level).v
  puts $result "netlist $level $build/$level/$stage($level).v"
}
link_design ctx_top
step "linked"

# parasitics of each instance, from the stage that wrote its netlist; once every level is routed, the copies in
# which each net that crosses a partition's edge carries the wire of all its parts (scripts/spef_stitch.py)
proc spef_of {level {instance ctx_top}} {
  if {[info exists ::env(STITCHED)] && $::env(STITCHED) ne ""} {
    return $::env(STITCHED)/[string map {/ __} $instance].spef
  }
  return $::build/$level/$::stage($level).spef
}

set instances {}
foreach cell [get_cells *] {
  set level [get_property $cell ref_name]
  if {$level in $partitions} {
    lappend instances [get_full_name $cell] $level
  }
}
set annotated {}
set bare {}
foreach {instance level} $instances {
  if {[file exists [spef_of $level $instance]]} {
    read_spef -path $instance [spef_of $level $instance]
    lappend annotated $instance
  } else {
    lappend bare $instance
  }
}
set top_spef [spef_of ctx_top]
if {[file exists $top_spef]} {
  read_spef $top_spef
  lappend annotated ctx_top
} else {
  lappend bare ctx_top
}
puts $result "parasitics [join $annotated ,]"
puts $result "stitched [expr {[info exists ::env(STITCHED)] && $::env(STITCHED) ne "" ? 1 : 0}]"
puts $result "no_parasitics [join $bare ,]"
step "parasitics read"

# clocks propagate as at sign-off; a level that is not routed yet has no clock tree, and its unbuffered clock nets
# make the figures through it meaningless
set ::clock_tree_built 1
read_sdc flow/sdc/ctx_top.$mode.sdc
set_propagated_clock [all_clocks]

# this timer passes no clock edge through a clock gate whose test enable is held at 1, which leaves the gated
# registers untimed in shift, so test_mode is freed there; that times the shift paths and the enables' paths besides.
# test_mode is static through a test, so it gets a late arrival only, and a whole shift period to the gates
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
  set_input_delay 0 -max -clock clk [get_ports test_mode]
}
set without_tree {}
foreach level [concat $partitions ctx_top] {
  if {$stage($level) eq "2_placed"} { lappend without_tree $level }
}
puts $result "no_clock_tree [join $without_tree ,]"

# the macros inside the partitions have a typical view only, so they carry the partitions' own 10% derates
foreach macro $typical_macros {
  set cells [get_lib_cells */$macro]
  set_timing_derate -early -cell_delay 0.90 $cells
  set_timing_derate -late -cell_delay 1.10 $cells
  set_timing_derate -early -cell_check 1.10 $cells
  set_timing_derate -late -cell_check 1.10 $cells
}

# the top's set_load is timed right only once its parasitics are read again
if {"ctx_top" in $annotated} {
  read_spef $top_spef
}
step "constraints read"

# results
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pin} -digits 2 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap input_pin} -digits 2 > $out/hold.rpt
foreach {name side} {setup max hold min} {
  with_output_to_variable worst [list report_worst_slack -$side -digits 2]
  with_output_to_variable total [list report_tns -$side -digits 2]
  if {![regexp {worst slack \S+ (-?[0-9.]+)} $worst -> slack] || ![regexp {tns \S+ (-?[0-9.]+)} $total -> tns]} {
    error "unread $name slack: $worst $total"
  }
  puts $result "${name}_ps $slack"
  puts $result "${name}_tns_ps $tns"
}
step "slack found"

check_setup -verbose -unconstrained_endpoints > $out/unconstrained.rpt
set channel [open $out/unconstrained.rpt]
set text [read $channel]
close $channel
set listed [regexp -all -line {^\s+\S+$} $text]
if {[string trim $text] eq ""} {
  set unconstrained 0
} elseif {![regexp {There (?:is|are) (\d+) unconstrained endpoints?} $text -> unconstrained] || $unconstrained != $listed} {
  error "unread check_setup output in $out/unconstrained.rpt"
}
puts $result "unconstrained $unconstrained"
step "endpoints checked"
puts $result "done"
close $result
