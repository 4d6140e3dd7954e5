# cells of one cluster: kind, master, count
set spare_mix {
  flop  SDFHx1_ASAP7_75t_L  4
  inv   INVx1_ASAP7_75t_R   2
  buf   BUFx2_ASAP7_75t_R   1
  nand  NAND2x1_ASAP7_75t_R 2
  nor   NOR2x1_ASAP7_75t_R  2
  and   AND2x2_ASAP7_75t_R  2
  or    OR2x2_ASAP7_75t_R   2
  nand3 NAND3x1_ASAP7_75t_R 1
  nor3  NOR3x1_ASAP7_75t_R  1
  and4  AND4x1_ASAP7_75t_R  1
  or4   OR4x1_ASAP7_75t_R   1
  xor   XOR2x1_ASAP7_75t_R  1
  xnor  XNOR2x1_ASAP7_75t_R 2
  ao21  AO21x1_ASAP7_75t_R  2
  oa21  OA21x2_ASAP7_75t_R  1
  ao22  AO22x1_ASAP7_75t_R  1
  ao222 AO222x2_ASAP7_75t_R 1
}

proc insert_spares {chains} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]

  # cell area, and the macros and blocks
  set cell_area 0.0
  set blocks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      lappend blocks [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    } elseif {![string match TAPCELL* [$master getName]]} {
      set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
  }

  set cluster_area 0.0
  set widest 0.0
  foreach {kind name count} $::spare_mix {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "spares: no master $name" }
    set cluster_area [expr {$cluster_area + $count * [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    set widest [expr {max($widest, [$master getWidth] / $dbu)}]
  }

  # the grid keeps 10 um from macros and blocks, whose pin nets crowd the rows beside them. Clusters in the lane's
  # strips between register files and just below them left 147 router violations at the strips' corners, so narrow
  # places get a cluster only where the reach needs one.
  set segments [spare_rows $block $blocks 1.08 $widest]
  set open [spare_rows $block $blocks 10.0 $widest]
  if {![llength $segments]} { error "spares: no free rows" }

  # one sample of the free rows in each 2 um square
  set samples {}
  foreach segment $segments {
    lassign $segment x0 x1 y0 y1
    set y [expr {($y0 + $y1) / 2}]
    for {set x $x0} {$x < $x1} {set x [expr {$x + 2}]} {
      set key [expr {int($x / 2)}],[expr {int($y / 2)}]
      if {![info exists seen($key)]} {
        set seen($key) 1
        lappend samples [list $x $y]
      }
    }
  }

  # the count is laid for more than 2% (SPARE_SHARE in the Makefile), since the cell area grows from here to routing
  # and clusters on short rows have no flops
  set share $::env(SPARE_SHARE)
  set needed [expr {int(ceil($share * $cell_area / $cluster_area))}]
  # legalization spreads a cluster over a few um, so the grid is laid for 33 um against the reach of 40
  set reach 33.0
  set box [$block getCoreArea]
  set core [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]

  # the coarsest grid of near-square tiles that reaches every sample, then the coarsest that also holds the area
  lassign $core cx0 cy0 cx1 cy1
  set pitch [expr {$reach * sqrt(2)}]
  set grid [list [expr {int(ceil(($cx1 - $cx0) / $pitch))}] [expr {int(ceil(($cy1 - $cy0) / $pitch))}]]
  set points [spare_points $core $open $segments $samples {*}$grid $reach]
  set covering [llength $points]
  set grids {}
  for {set rows 1} {$rows <= 4 * $needed} {incr rows} {
    for {set columns 1} {$columns <= 4 * $needed} {incr columns} {
      set aspect [expr {($cx1 - $cx0) / $columns / (($cy1 - $cy0) / $rows)}]
      if {$aspect >= 0.67 && $aspect <= 1.5 && $columns * $rows > $covering} {
        lappend grids [list [expr {$columns * $rows}] $columns $rows]
      }
    }
  }
  foreach grid [lsort -integer -index 0 $grids] {
    if {[llength $points] >= $needed} break
    set points [spare_points $core $open $segments $samples {*}[lrange $grid 1 2] $reach]
  }
  if {[llength $points] < $needed} { error "spares: no grid holds $needed clusters" }

  # a second clock gets half the flops of the clusters in the west column and the channel, where its logic is
  set clocks {}
  foreach chain $chains {
    if {[lindex $chain 0] ni $clocks} { lappend clocks [lindex $chain 0] }
  }
  set clock_nets {}
  foreach clock $clocks {
    set port [$block findBTerm $clock]
    if {$port eq "NULL"} { error "spares: no clock port $clock" }
    lappend clock_nets [$port getNet]
  }
  set enable [$block findNet scan_en]
  if {$enable eq "NULL"} { error "spares: no scan_en net" }

  set cluster 0
  set flops 0
  set spare_area 0.0
  foreach point $points {
    lassign $point x y segment
    set row [lindex $segment 4]
    lassign [$row getOrigin] row_x row_y
    set site [[$row getSite] getWidth]
    # flops only where the row runs 20 um or more: in a lane's strip between register files a spare flop got a leaf
    # of its own over a long wire around the macros (68 ps of clock slew at TT, against 60)
    set with_flops [expr {[lindex $segment 1] - [lindex $segment 0] >= 20.0}]
    set flop_nets [list [lindex $clock_nets 0]]
    if {[llength $clock_nets] > 1 && [spare_west_or_channel $blocks $x $y]} {
      set flop_nets [lrange $clock_nets 0 1]
    }

    set tie_net [odb::dbNet_create $block "spare_${cluster}_low"]
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] "spare_${cluster}_tie"]
    [$tie findITerm L] connect $tie_net
    set cells [list $tie]
    foreach {kind name count} $::spare_mix {
      set master [$db findMaster $name]
      if {$kind eq "flop" && !$with_flops} continue
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block $master "spare_${cluster}_$kind$index"]
        if {$kind eq "flop"} {
          [$inst findITerm CLK] connect [lindex $flop_nets [expr {$index % [llength $flop_nets]}]]
          [$inst findITerm SE] connect $enable
          [$inst findITerm D] connect $tie_net
          # the stitch takes the next scan input from this net
          [$inst findITerm QN] connect [odb::dbNet_create $block "spare_${cluster}_$kind${index}_qn"]
          incr flops
        } else {
          foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
              [$inst findITerm [$mterm getName]] connect $tie_net
            }
          }
        }
        lappend cells $inst
      }
    }

    # every cell at the grid point, for the detailed placer to spread; the flops stay free of dont_touch,
    # which would stop the tree builder from hanging them on a leaf
    foreach inst $cells {
      set width [[$inst getMaster] getWidth]
      set spare_area [expr {$spare_area + $width * [[$inst getMaster] getHeight] / double($dbu) / $dbu}]
      set cell_x [expr {$row_x + $site * round(($x * $dbu - $row_x) / $site)}]
      set cell_x [expr {min($cell_x, int([lindex $segment 1] * $dbu) - $width)}]
      $inst setOrient [$row getOrient]
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus PLACED
      if {![string match SDF* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
    }
    incr cluster
  }

  puts [format "spares: standard cell area %.1f um2, cluster of %.3f um2" $cell_area $cluster_area]
  puts [format "spares: %d clusters (%d for the area, %d for a reach of %.0f um), %d flops on %s" \
    $cluster $needed $covering $reach $flops [join $clocks {, }]]
  puts [format "spares: spare area %.1f um2, %.2f%% of the standard cell area" \
    $spare_area [expr {100 * $spare_area / $cell_area}]]
}

# pieces of rows outside every block and its halo, wide enough for the widest spare: {x0 x1 y0 y1 row}
proc spare_rows {block blocks halo widest} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set segments {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [expr {[$box yMin] / $dbu}]
    set y1 [expr {[$box yMax] / $dbu}]
    set pieces [list [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]]]
    foreach blocked $blocks {
      lassign $blocked bx0 by0 bx1 by1
      if {$by0 - $halo >= $y1 || $by1 + $halo <= $y0} continue
      set cut {}
      foreach piece $pieces {
        lassign $piece x0 x1
        if {$x0 < $bx0 - $halo} { lappend cut [list $x0 [expr {min($x1, $bx0 - $halo)}]] }
        if {$x1 > $bx1 + $halo} { lappend cut [list [expr {max($x0, $bx1 + $halo)}] $x1] }
      }
      set pieces $cut
    }
    foreach piece $pieces {
      lassign $piece x0 x1
      if {$x1 - $x0 >= $widest} { lappend segments [list $x0 $x1 $y0 $y1 $row] }
    }
  }
  return $segments
}

# the point of the rows nearest to x, y: {x y segment distance}, or nothing without rows
proc spare_snap {segments x y} {
  set best {}
  set best_distance 1e9
  foreach segment $segments {
    lassign $segment x0 x1 y0 y1
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    set dy [expr {abs($y - ($y0 + $y1) / 2)}]
    set distance [expr {hypot($dx, $dy)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list [expr {min(max($x, $x0), $x1)}] $y0 $segment $distance]
    }
  }
  return $best
}

# grid points snapped into the open rows of their own tile, then a point for every sample left out of reach
proc spare_points {core open segments samples columns rows reach} {
  lassign $core cx0 cy0 cx1 cy1
  set tile_x [expr {($cx1 - $cx0) / $columns}]
  set tile_y [expr {($cy1 - $cy0) / $rows}]
  set points {}
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      set x [expr {$cx0 + ($i + 0.5) * $tile_x}]
      set y [expr {$cy0 + ($j + 0.5) * $tile_y}]
      set snapped [spare_snap $open $x $y]
      if {![llength $snapped]} continue
      lassign $snapped px py
      if {abs($px - $x) > $tile_x / 2 || abs($py - $y) > $tile_y / 2} continue
      # tiles over a narrow place between blocks snap to the same point
      set crowded 0
      foreach point $points {
        if {hypot([lindex $point 0] - $px, [lindex $point 1] - $py) < min($tile_x, $tile_y) / 2} { set crowded 1 }
      }
      if {!$crowded} { lappend points $snapped }
    }
  }

  # each sample out of reach, with its distance to the nearest point
  set missed {}
  foreach sample $samples {
    lassign $sample sx sy
    set nearest 1e9
    foreach point $points {
      set nearest [expr {min($nearest, hypot([lindex $point 0] - $sx, [lindex $point 1] - $sy))}]
    }
    if {$nearest > $reach} { lappend missed [list $sx $sy $nearest] }
  }

  # the farthest of them gets a point, in the middle of its piece of row where that is near
  while {[llength $missed]} {
    lassign [lindex [lsort -real -decreasing -index 2 $missed] 0] sx sy
    set point [spare_snap $segments $sx $sy]
    lassign [lindex $point 2] x0 x1
    set middle [expr {($x0 + $x1) / 2}]
    if {abs($middle - $sx) <= $reach / 2} { lset point 0 $middle }
    if {hypot([lindex $point 0] - $sx, [lindex $point 1] - $sy) > $reach} {
      error "spares: no free row within $reach um of $sx $sy"
    }
    lappend points $point
    set missed [lmap sample $missed {
      lassign $sample sx sy nearest
      set nearest [expr {min($nearest, hypot([lindex $point 0] - $sx, [lindex $point 1] - $sy))}]
      if {$nearest <= $reach} continue
      list $sx $sy $nearest
    }]
  }
  return $points
}

# west of every block, or of the blocks at its height, or between blocks above and below
proc spare_west_or_channel {blocks x y} {
  set westmost 1e9
  set east 0
  set west 0
  set above 0
  set below 0
  foreach blocked $blocks {
    lassign $blocked bx0 by0 bx1 by1
    set westmost [expr {min($westmost, $bx0)}]
    if {$by0 <= $y && $by1 >= $y} {
      if {$bx0 >= $x} { set east 1 }
      if {$bx1 <= $x} { set west 1 }
    }
    if {$bx0 <= $x && $bx1 >= $x} {
      if {$by0 >= $y} { set above 1 }
      if {$by1 <= $y} { set below 1 }
    }
  }
  expr {$x < $westmost || ($east && !$west) || ($above && $below)}
}
