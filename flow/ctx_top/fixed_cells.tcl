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

# each lane's dispatch link stage stands in the channel under the lane's dispatch pins, from the lane's edge down, so
# that the long wire runs between the queue and this stage in a cycle of its own; the taps keep their sites
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
}
set tap_width [[[ord::get_db] findMaster $tap_master] getWidth]
set link_placed 0
for {set lane 0} {$lane < 4} {incr lane} {
  set stage {}
  foreach inst [$block getInsts] {
    if {[regexp "^u_seq/g_dispatch\\\\?\\\[$lane\\\\?\\\]\\.u_dispatch\\.(link|skid)_" [$inst getName]]} {
      lappend stage $inst
    }
  }
  if {![llength $stage]} {
    error "dispatch link stage of lane $lane not found"
  }
  set stage [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $stage]
  set pins [lmap iterm [[$block findInst u_lane$lane] getITerms] {
    if {![string match disp_* [[$iterm getMTerm] getName]]} continue
    set iterm
  }]
  set west [tcl::mathfunc::min {*}[lmap iterm $pins { [$iterm getBBox] xMin }]]
  set east [tcl::mathfunc::max {*}[lmap iterm $pins { [$iterm getBBox] xMax }]]
  set lane_south [[[$block findInst u_lane$lane] getBBox] yMin]
  set rows [lsort -integer -decreasing -index 1 [lmap row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $lane_south || [$box xMin] > $west || [$box xMax] < $east} continue
    list $row [$box yMin]
  }]]
  foreach entry $rows {
    lassign $entry row y
    if {![llength $stage]} break
    set site [[$row getSite] getWidth]
    lassign [$row getOrigin] row_x
    set x [expr {$row_x + (($west - $row_x) / $site) * $site}]
    while {[llength $stage]} {
      set inst [lindex $stage 0]
      # a flop takes the width of the scan twin that it becomes after this step
      set master [[$inst getMaster] getName]
      if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master -> edge size kit]} {
        set master "SDF${edge}x${size}_$kit"
      }
      set width [[[ord::get_db] findMaster $master] getWidth]
      if {$x + $width > $east} break
      set clear 1
      foreach tap [expr {[dict exists $taps $y] ? [dict get $taps $y] : {}}] {
        if {$tap < $x + $width && $tap + $tap_width > $x} { set clear 0 }
      }
      if {$clear} {
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set stage [lrange $stage 1 end]
        incr link_placed
        incr x $width
      } else {
        incr x $site
      }
    }
  }
  if {[llength $stage]} {
    error "dispatch link stage of lane $lane: [llength $stage] flops found no place under its pins"
  }
}
puts "dispatch link flops set under their lanes: $link_placed"
