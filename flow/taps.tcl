# rows are cut a site band and two rows around each macro, which is the keep-out the checks hold
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x 1.08 -halo_width_y 0.54

# tapcell skips rows under 14 um beside a macro, so each row that still lacks a tap gets one at its west end
set block [ord::get_db_block]
set tap [[ord::get_db] findMaster $tap_master]
set tapped {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set covered 0
  foreach x [expr {[dict exists $tapped $y] ? [dict get $tapped $y] : {}}] {
    if {$x >= [$box xMin] && $x < [$box xMax]} { set covered 1; break }
  }
  if {$covered} continue
  set inst [odb::dbInst_create $block $tap "TAP_ROW_[incr added]"]
  $inst setOrient [$row getOrient]
  $inst setLocation [$box xMin] $y
  $inst setPlacementStatus FIRM
}
puts "taps added to short rows: $added"
