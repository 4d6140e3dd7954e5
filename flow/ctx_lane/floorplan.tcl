# the south band of four rows is left free under the pins
initialize_floorplan -site $site \
  -die_area [list 0 0 $lane_width $lane_height] \
  -core_area [list 0 1.08 $lane_width $lane_height]
source $platform/openRoad/make_tracks.tcl

# slot columns, each with its pair of register files at the north end
set rams [get_cells -filter "ref_name == fakeregfile_128x64" *]
set slots [expr {[llength $rams] / 2}]
set column [expr {$lane_width / $slots}]
set ram_width 8.36
set ram_top [expr {0.27 * floor(($lane_height - 33.6) / 0.27)}]

# pins face the 13 um strip between the two macros: the first of a slot is mirrored
foreach ram [lsort -dictionary [lmap cell $rams { get_full_name $cell }]] {
  regexp {\[(\d+)\]} $ram -> slot
  lappend slot_rams($slot) $ram
}
foreach slot [lsort -integer [array names slot_rams]] {
  lassign [lsort -dictionary $slot_rams($slot)] west east
  set left [expr {$slot * $column}]
  place_macro -macro_name $west -location [list $left $ram_top] -orientation MY
  place_macro -macro_name $east -location [list [expr {$left + $column - $ram_width}] $ram_top] -orientation R0
}

# The strip between a slot's macros carries every net of their pin edges, so it holds no cells. The blockage is
# soft, which both placers keep cells out of, since the strip's taps stand under it.
set block [ord::get_db_block]
foreach slot [lsort -integer [array names slot_rams]] {
  set left [expr {$slot * $column + $ram_width}]
  set right [expr {($slot + 1) * $column - $ram_width}]
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $left] [ord::microns_to_dbu $ram_top] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu $lane_height]]
  $blockage setSoft
}

# link pins sit straight above the store's pins for this lane, the restore mask after the table and the block and last
# flag after the valid
set links {}
foreach name [link_ports 0 lane] {
  lappend links $name
  if {$name eq "restore_table\[3\]"} {
    lappend links {*}[lsort -dictionary [lmap port [get_ports {restore_mask[*]}] { get_full_name $port }]]
  }
  if {$name eq "restore_valid"} {
    lappend links {*}[lsort -dictionary [lmap port [get_ports {restore_block[*] restore_last}] { get_full_name $port }]]
  }
}
set index 0
foreach name $links {
  place_pin -pin_name $name -layer M5 -pin_size {0.024 0.24} \
    -location [list [link_pin_x [expr {$lane_width / 2}] $index [llength $links]] 0.12]
  incr index
}

# Bus pins face the next lanes on M4, centred on the logic below the macros, with every west pin at the height of
# its east partner so that the wires between lanes run straight. The top places the lanes on a multiple of 2.16 um
# in y, so these tracks are also the top's.
source flow/ports.tcl
set bus_pairs [bus_pin_pairs]
set bus_pitch 0.288
set bus_middle [expr {(1.08 + $ram_top) / 2}]
set bus_bottom [expr {0.012 + 0.048 * round(($bus_middle - [llength $bus_pairs] * $bus_pitch / 2 - 0.012) / 0.048)}]
set index 0
foreach pair $bus_pairs {
  lassign $pair west east
  set y [expr {$bus_bottom + $index * $bus_pitch}]
  place_pin -pin_name $west -layer M4 -pin_size {0.24 0.024} -location [list 0.12 $y]
  if {$east ne ""} {
    place_pin -pin_name $east -layer M4 -pin_size {0.24 0.024} -location [list [expr {$lane_width - 0.12}] $y]
  }
  incr index
}

# scan chain 0 runs through the west half and chain 1 through the east half
set_io_pin_constraint -region bottom:3-28 -pin_names \
  [lmap port [get_ports {res_* scan_in[0] scan_out[0]}] { get_full_name $port }]
set_io_pin_constraint -region bottom:92-117 -pin_names \
  [lmap port [get_ports {clk rst_n cfg_hevc cfg_lane[*] scan_en test_mode scan_in[1] scan_out[1]}] { get_full_name $port }]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks
