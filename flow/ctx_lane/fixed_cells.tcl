# The bus register stands in a column at the middle of the lane, each bit in the row of its pins, set firm. Left to
# the placer it sat beside the west pins and drew every slot's beat buffers west with it, so that slot 3's logic
# ended two columns away from its macros and their nets crowded the row under the macros.
set block [ord::get_db_block]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set row_orient($y) [$row getOrient]
}
set row_step [ord::microns_to_dbu 0.27]
set row_base [tcl::mathfunc::min {*}[array names row_orient]]

set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
}
set tap_width [[[ord::get_db] findMaster $tap_master] getWidth]

set middle [ord::microns_to_dbu [expr {$lane_width / 2}]]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
array unset next_x
set placed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_intake\.message_valid} $name]} {
    set port disp_valid
  } elseif {[regexp {^u_intake\.message\\?\[(\d+)} $name -> bit]} {
    set port "disp_data\[$bit\]"
  } else {
    continue
  }
  set pin [[$block findBTerm $port] getBBox]
  set y [expr {$row_base + round(([$pin yMin] - $row_base) / double($row_step)) * $row_step}]

  # a flop takes the width of the scan twin that it becomes at the end of the floorplan
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master -> edge size kit]} {
    set master "SDF${edge}x${size}_$kit"
  }
  set width [[[ord::get_db] findMaster $master] getWidth]
  set x [expr {[info exists next_x($y)] ? $next_x($y) : $middle}]
  set clear 0
  while {!$clear} {
    set clear 1
    foreach tap [expr {[dict exists $taps $y] ? [dict get $taps $y] : {}}] {
      if {$tap < $x + $width && $tap + $tap_width > $x} {
        set clear 0
        set x [expr {$tap + $tap_width}]
      }
    }
  }
  $inst setOrient $row_orient($y)
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set next_x($y) [expr {$x + $width + $site}]
  incr placed
}
if {$placed != 257} {
  error "bus register: $placed flops found, 257 expected"
}
puts "bus register flops set in the middle of the lane: $placed"
