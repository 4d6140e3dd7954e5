source flow/setup.tcl
set stage $::env(FINAL_STAGE)
read_db $out/$stage.odb

# parasitics before the constraints, as in sign-off, since the port budgets measure the routed tree
foreach corner $corners {
  if {[llength $corners] > 1} {
    set scene [list -corner [string tolower $corner]]
  }
  read_spef {*}$scene $out/$stage.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp $::env(SDC_RECORD)

# every call of the clock-arrival helper is replaced by the register clock pin that it picks on this database at
# every corner, so that the hand-off SDC sources nothing from outside the release
set source [open $::env(SDC_FILE)]
set text [read $source]
close $source

set lines {}
foreach line [split [string trimright $text] \n] {
  if {[regexp {^\s*source\s+(\S+)} $line -> file]} {
    if {$file ne "/opt/signoff/sdc.tcl"} {
      error "$::env(SDC_FILE) sources $file, which the hand-off can't resolve"
    }
    lappend lines "# reference pins picked on $level $stage nearest the mean clock arrival at [join $corners {, }]"
    lappend lines "set_propagated_clock \[all_clocks\]"
    continue
  }
  while {[regexp {\[at_mean_arrival\s+(\w+)\]} $line call clock]} {
    set words [at_mean_arrival $clock]
    if {![dict exists $words -reference_pin]} {
      error "at_mean_arrival $clock gives no reference pin on $stage"
    }
    set pin [get_full_name [dict get $words -reference_pin]]
    puts "reference pin of $clock: $pin"
    set line [string map [list $call "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $line]
  }
  if {[regexp {clock_arrival|/opt/signoff} $line]} {
    error "unresolved helper call in $::env(SDC_FILE): $line"
  }
  lappend lines $line
}

set handoff [open $::env(HANDOFF_SDC) w]
puts $handoff [join $lines \n]
close $handoff
