# the first pixel stage stands beside the west pins and the second beside the east pins, in two columns
# a bit each row; they are set firm, so placement leaves the stage-to-stage wire to repair
set block [ord::get_db_block]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set row_orient($y) [$row getOrient]
}
set row_step [ord::microns_to_dbu 0.27]
set row_base [tcl::mathfunc::min {*}[array names row_orient]]
set placed 0
foreach stage {stage1 stage2} side {in out} near [list 2.16 [expr {$top_width - 1.08 - 2.16 - 1.35}]] step {1.62 -1.62} {
  array unset taken
  foreach inst [$block getInsts] {
    if {![regexp "^u_pass/${stage}\\\\?\\\[(\\d+)" [$inst getName] -> bit]} continue
    set pin [[$block findBTerm "pass_${side}\[$bit\]"] getBBox]
    set row [expr {round(([$pin yMin] - $row_base) / double($row_step))}]
    set column [incr taken($row)]
    set y [expr {$row_base + $row * $row_step}]
    $inst setOrient $row_orient($y)
    $inst setLocation [ord::microns_to_dbu [expr {$near + ($column - 1) * $step}]] $y
    $inst setPlacementStatus FIRM
    incr placed
  }
}
puts "pixel stage flops set beside their pins: $placed"

# registers of the decision path and the port registers
# Each flop takes a spot of 1.62 um, room for its scan twin, in a row that the cutting left whole there. Taps and the
# flops placed so far are kept clear of, and a flop that finds no spot in its row takes the nearest row that has one.
set site [ord::microns_to_dbu 0.054]
set spot [ord::microns_to_dbu 1.62]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_ys [lsort -integer [dict keys $row_spans]]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  set high [$box xMax]
  if {[string match DFF* [[$inst getMaster] getName]]} { set high [expr {[$box xMin] + $spot}] }
  dict lappend row_taken [$box yMin] [list [$box xMin] $high]
}

proc spot_free {y x} {
  set inside 0
  foreach span [dict get $::row_spans $y] {
    lassign $span low high
    if {$x >= $low && $x + $::spot <= $high} { set inside 1 }
  }
  if {!$inside} { return 0 }
  if {[dict exists $::row_taken $y]} {
    foreach span [dict get $::row_taken $y] {
      lassign $span low high
      if {$x < $high && $x + $::spot > $low} { return 0 }
    }
  }
  return 1
}

# rows by distance from y within [y_low, y_high], nearest first
proc rows_near {y y_low y_high} {
  set near {}
  foreach row_y $::row_ys {
    if {$row_y < $y_low || $row_y > $y_high} continue
    lappend near [list [expr {abs($row_y - $y)}] $row_y]
  }
  lmap pair [lsort -integer -index 0 $near] { lindex $pair 1 }
}

# the first free spot from x towards x_end in the nearest row to y that has one
proc place_flop {inst y x x_end {y_low 0} {y_high 1e12}} {
  set step [expr {$x_end >= $x ? $::site : -$::site}]
  foreach row_y [rows_near $y $y_low $y_high] {
    set origin [lindex [dict get $::row_spans $row_y] 0 0]
    set start [expr {$origin + (($x - $origin) / $::site) * $::site}]
    for {set spot_x $start} {($step > 0 && $spot_x + $::spot <= $x_end) || ($step < 0 && $spot_x >= $x_end)} \
      {incr spot_x $step} {
      if {![spot_free $row_y $spot_x]} continue
      $inst setOrient $::row_orient($row_y)
      $inst setLocation $spot_x $row_y
      $inst setPlacementStatus FIRM
      dict lappend ::row_taken $row_y [list $spot_x [expr {$spot_x + $::spot}]]
      return
    }
  }
  error "no spot for [$inst getName] near ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
}

# the flops below by name without escapes and without the synthesis suffix, such as u_seq/dec_data[5]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^(u_seq/(dec_|cand_|cap_|ready_pin)|g_dec\[|u_dec_port\.)} $name]} continue
  regsub {\$.*$} $name "" name
  dict set flops $name $inst
}

proc flop {name} {
  if {![dict exists $::flops $name]} { error "no flop $name" }
  dict get $::flops $name
}

proc pin_y {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  expr {([$box yMin] + [$box yMax]) / 2}
}

# The record, its valid, the two return bits and the reset of each stage stand in one spot of the channel, bit i in
# the same row at every stage, so that the wires between stages run along the rows. The sequencer's record register
# stands at the channel's west end, and the stages are spread evenly from there to the east column.
# Each spot takes every other row and leaves a spot free between its columns, because two full columns of flops
# at x = 240 um left three shorts on M4 that the router could not clear among the channel's wires.
set channel_low [ord::microns_to_dbu [expr {[lindex $store_origin 1] + $store_height}]]
set channel_high [ord::microns_to_dbu $lane_origin_y]
set channel_rows {}
foreach y $row_ys {
  if {$y >= $channel_low && $y < $channel_high} { lappend channel_rows $y }
}
set stage_count 0
foreach x [list $lane_origin_x0 240 400 560] stage {sender 0 1 2} {
  if {$stage eq "sender"} {
    set names [list u_seq/dec_valid]
    for {set bit 0} {$bit < 64} {incr bit} { lappend names "u_seq/dec_data\[$bit\]" }
  } else {
    set prefix "g_dec\[$stage\].u_stage."
    set names [list ${prefix}rec_valid]
    for {set bit 0} {$bit < 64} {incr bit} { lappend names "${prefix}rec_data\[$bit\]" }
    lappend names ${prefix}back_credit ${prefix}back_root ${prefix}rst_out_n
  }
  set index 0
  set rows [expr {([llength $channel_rows] + 1) / 2}]
  foreach name $names {
    set row_y [lindex $channel_rows [expr {2 * ($index % $rows)}]]
    set column [expr {$index / $rows}]
    set spot_x [ord::microns_to_dbu [expr {$x + 2 * 1.62 * $column}]]
    place_flop [flop $name] $row_y $spot_x [expr {$spot_x + 2 * $spot}] $channel_low $channel_high
    incr index
  }
  incr stage_count $index
}
puts "decision stage flops set in the channel: $stage_count"

# The result capture registers of each lane stand in the channel midway between the lane's result pins and the west
# region's edge, so that neither the lane's output nor the pick among the four captures into the multiplier crosses
# the die in one cycle. Left to the placer, lane 3's captures were split between x = 109 and 587 um (run R49).
set capture_count 0
foreach lane {0 1 2 3} {
  set pin_box [[[$block findInst u_lane$lane] findITerm res_valid] getBBox]
  set x [expr {([$pin_box xMin] + [ord::microns_to_dbu $lane_origin_x0]) / 2}]
  set names [list "u_seq/cap_valid\[$lane\]" "u_seq/cap_ready\[$lane\]"]
  foreach field {kind slot tag rate} width {2 3 4 40} {
    for {set bit 0} {$bit < $width} {incr bit} { lappend names "u_seq/cap_${field}\[$lane\]\[$bit\]" }
  }
  set index 0
  set rows [expr {([llength $channel_rows] + 1) / 2}]
  foreach name $names {
    set row_y [lindex $channel_rows [expr {2 * ($index % $rows)}]]
    set spot_x [expr {$x + 2 * $spot * ($index / $rows)}]
    place_flop [flop $name] $row_y $spot_x [expr {$spot_x + 4 * $spot}] $channel_low $channel_high
    incr index
  }
  incr capture_count $index
}
puts "result capture flops set in the channel: $capture_count"

# port registers in the rows of their pins at the east edge, and the buffer's entries of each bit behind its port
# register towards the west, one entry after another, short of the east column's edge
set east_near [ord::microns_to_dbu [expr {$top_width - 1.08 - 2.16 - 1.35}]]
set east_end [ord::microns_to_dbu [expr {[lindex [lane_origin 3] 0] + $lane_width}]]
set entries [llength [lsearch -all -glob [dict keys $flops] {u_dec_port.entry\[*\]\[0\]}]]
place_flop [flop u_dec_port.dec_valid] [pin_y dec_valid] $east_near $east_end
for {set bit 0} {$bit < 64} {incr bit} {
  place_flop [flop "u_dec_port.dec_data\[$bit\]"] [pin_y "dec_data\[$bit\]"] $east_near $east_end
}
for {set entry 0} {$entry < $entries} {incr entry} {
  for {set bit 0} {$bit < 64} {incr bit} {
    place_flop [flop "u_dec_port.entry\[$entry\]\[$bit\]"] [pin_y "dec_data\[$bit\]"] $east_near $east_end
  }
}
puts "decision port flops set at the east edge: [expr {65 + 64 * $entries}]"

# The sequencer's logic stays out of the east column and out of the gap beside the store that leads to it during
# global placement, but for the rows of the decision port and 10 um either side, where the port's own logic stands.
# Without this the placer put the evaluator's node contexts and record buffer there, as in run R38, and a record ran
# from there to the channel's west end and back. It also stays out of the channel east of the store's west edge,
# where the record buffer had spread out to x = 554 um, which cost 424 ps at global route on its read into the
# record register. The blockages go after global placement, with those of the strips.
set port_low $channel_high
set port_high 0
foreach name [dict keys $flops] {
  if {![string match u_dec_port.* $name] || [[flop $name] getPlacementStatus] ne "FIRM"} continue
  set y [lindex [[flop $name] getLocation] 1]
  set port_low [expr {min($port_low, $y)}]
  set port_high [expr {max($port_high, $y)}]
}
set margin [ord::microns_to_dbu 10]
set gap_x [ord::microns_to_dbu [expr {[lindex $store_origin 0] + $store_width}]]
set core_x [ord::microns_to_dbu [expr {$top_width - 1.08}]]
set core_low [ord::microns_to_dbu 1.08]
set core_high [ord::microns_to_dbu [expr {$top_height - 1.08}]]
foreach box [list [list $gap_x $core_low $core_x [expr {$port_low - $margin}]] \
  [list $gap_x [expr {$port_high + $margin}] $east_end $channel_low] \
  [list $east_end [expr {$port_high + $margin}] $core_x $core_high] \
  [list [ord::microns_to_dbu [lindex $store_origin 0]] $channel_low $east_end $channel_high]] {
  set blockage [odb::dbBlockage_create $block {*}$box]
  $blockage setSoft
}
puts "east column kept for the decision port from [ord::dbu_to_microns [expr {$port_low - $margin}]] to\
  [ord::dbu_to_microns [expr {$port_high + $margin}]] um"

# candidate registers in the rows of their pins at the west edge
set west_near [ord::microns_to_dbu 2.16]
set west_end [ord::microns_to_dbu $lane_origin_x0]
for {set bit 0} {$bit < 256} {incr bit} {
  place_flop [flop "u_seq/cand_beat\[$bit\]"] [pin_y "cand_data\[$bit\]"] $west_near $west_end
}
place_flop [flop u_seq/cand_seen] [pin_y cand_valid] $west_near $west_end
place_flop [flop u_seq/ready_pin] [pin_y cand_ready] $west_near $west_end
puts "candidate port flops set at the west edge: 258"
