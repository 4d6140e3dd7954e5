# block origins sit on 0.432 um in x (sites and M5 tracks) and on rows in y
set lane_width 120.096
set lane_height 149.04
set lane_pitch 126.144
set store_width 470.016
set store_height 131.76

set top_width 631.152
set top_height 302.94
set store_origin {113.616 4.32}
set lane_origin_y 146.88
set lane_origin_x0 99.36

proc lane_origin {lane} {
  list [expr {$::lane_origin_x0 + $lane * $::lane_pitch}] $::lane_origin_y
}

# link pins of lane l lie at the same x in the lane and in the store, so each link crosses the channel straight
proc link_pin_x {lane_center index count {step 0.192}} {
  set x [expr {$lane_center + ($index - ($count - 1) / 2.0) * $step}]
  expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}
}

# the store's ports carry the lane's bits at offset 4l (tables) and 128l (data)
proc link_ports {lane form} {
  if {$form eq "lane"} {
    set one ""
    set table0 0
    set data0 0
  } else {
    set one "\[$lane\]"
    set table0 [expr {4 * $lane}]
    set data0 [expr {128 * $lane}]
  }
  set names [list restore_req$one]
  for {set i 0} {$i < 4} {incr i} { lappend names "restore_table\[[expr {$table0 + $i}]\]" }
  lappend names restore_valid$one
  for {set i 0} {$i < 128} {incr i} { lappend names "restore_data\[[expr {$data0 + $i}]\]" }
  lappend names save_req$one
  for {set i 0} {$i < 4} {incr i} { lappend names "save_table\[[expr {$table0 + $i}]\]" }
  lappend names save_grant$one save_valid$one
  for {set i 0} {$i < 128} {incr i} { lappend names "save_data\[[expr {$data0 + $i}]\]" }
  return $names
}

proc lane_center_in_store {lane} {
  expr {[lindex [lane_origin $lane] 0] + $::lane_width / 2 - [lindex $::store_origin 0]}
}

# the store's groups share its width evenly, on the 0.432 grid
proc group_center_in_store {group} {
  expr {0.432 * round($::store_width * ($group + 0.5) / 4 / 0.432)}
}

# group g's window: the 32-bit slices of group g for lanes 0 to 3 from west to east
proc group_ports {group} {
  set names {}
  for {set lane 0} {$lane < 4} {incr lane} {
    foreach bus {restore_data save_data} {
      for {set i 0} {$i < 32} {incr i} { lappend names "$bus\[[expr {128 * $lane + 32 * $group + $i}]\]" }
    }
  }
  return $names
}

# the requests, tables, valids and grants of the four lanes, lane 0 first
proc control_ports {} {
  set names {}
  for {set lane 0} {$lane < 4} {incr lane} {
    foreach name [link_ports $lane store] {
      if {![string match *_data* $name]} { lappend names $name }
    }
  }
  return $names
}
