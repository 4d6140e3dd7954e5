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
