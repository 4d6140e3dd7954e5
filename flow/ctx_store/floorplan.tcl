# the north band of four rows is left free under the pins
initialize_floorplan -site $site \
  -die_area [list 0 0 $store_width $store_height] \
  -core_area [list 0 0 $store_width [expr {$store_height - 1.08}]]
source $platform/openRoad/make_tracks.tcl

# one group of four macros under each lane: two mirrored pairs facing a vertical strip, with the band between the pairs
# for the group's logic. The strip carries about 780 nets from its four macro pin edges to the band (the shared write
# data, both read words, addresses and enables), so it is 30.24 wide, which leaves each track about half used.
set ram_width 33.25
set ram_height 46.8
set strip 30.24
set north_y [expr {0.27 * floor(($store_height - 1.08 - $ram_height) / 0.27)}]
foreach ram [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fakeram7_64x256" *] { get_full_name $cell }]] {
  regexp {\[(\d+)\]} $ram -> group
  lappend group_rams($group) $ram
}
foreach group [lsort -integer [array names group_rams]] {
  set center [group_center_in_store $group]
  set west_x [expr {$center - $strip / 2 - $ram_width}]
  set east_x [expr {$center + $strip / 2}]
  lassign [lsort -dictionary $group_rams($group)] north_west north_east south_west south_east
  place_macro -macro_name $north_west -location [list $west_x $north_y] -orientation MY
  place_macro -macro_name $north_east -location [list $east_x $north_y] -orientation R0
  place_macro -macro_name $south_west -location [list $west_x 0] -orientation R180
  place_macro -macro_name $south_east -location [list $east_x 0] -orientation MX
}

# the strips are kept for the macros' pin nets, so the group's logic is placed in the band and the gaps
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach group [lsort -integer [array names group_rams]] {
  set center [group_center_in_store $group]
  foreach {bottom top} [list 0 $ram_height $north_y [expr {$north_y + $ram_height}]] {
    set blockage [odb::dbBlockage_create $block \
      [expr {round(($center - $strip / 2) * $dbu)}] [expr {round($bottom * $dbu)}] \
      [expr {round(($center + $strip / 2) * $dbu)}] [expr {round($top * $dbu)}]]
    $blockage setSoft
  }
}

# each group's slices of the four links sit over that group, so that no link bit crosses another group inside the
# store; the top spreads them over the store on M6. At 0.336 apart they span the group and come down over the macros
# on M5 instead of through the strip.
foreach group [lsort -integer [array names group_rams]] {
  set links [group_ports $group]
  set index 0
  foreach name $links {
    set x [link_pin_x [group_center_in_store $group] $index [llength $links] 0.336]
    place_pin -pin_name $name -layer M5 -pin_size {0.024 0.24} -location [list $x [expr {$store_height - 0.12}]]
    incr index
  }
}

# the lanes' requests and grants serve the store's shared control, so they sit over the middle gap between groups 1 and
# 2, which no macro blocks; over a group their wires had to drop to the band and climb back
set links {}
foreach name [control_ports] {
  lappend links $name
  if {[regexp {^restore_table\[(\d+)\]$} $name -> bit] && $bit % 4 == 3} {
    set lane [expr {$bit / 4}]
    for {set i 0} {$i < 16} {incr i} { lappend links "restore_mask\[[expr {16 * $lane + $i}]\]" }
  }
  if {[regexp {^restore_valid\[(\d+)\]$} $name -> lane]} {
    for {set i 0} {$i < 4} {incr i} { lappend links "restore_block\[[expr {4 * $lane + $i}]\]" }
    lappend links "restore_last\[$lane\]"
  }
}

# with the restore masks, blocks and last flags the row holds 136 pins, which fit the 20.8 um gap at three tracks apart
set index 0
foreach name $links {
  set x [link_pin_x [expr {$store_width / 2}] $index [llength $links] 0.144]
  place_pin -pin_name $name -layer M5 -pin_size {0.024 0.24} -location [list $x [expr {$store_height - 0.12}]]
  incr index
}

# scan chain 0 runs through the west half and chain 1 through the east half
set_io_pin_constraint -region top:1-13 -pin_names \
  [lmap port [get_ports {init_* scan_in[0] scan_out[0]}] { get_full_name $port }]
set east_end [expr {round($store_width)}]
set_io_pin_constraint -region top:[expr {$east_end - 12}]-[expr {$east_end - 1}] -pin_names \
  [lmap port [get_ports {clk rst_n scan_en test_mode scan_in[1] scan_out[1]}] { get_full_name $port }]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks
