initialize_floorplan -site $site \
  -die_area [list 0 0 $top_width $top_height] \
  -core_area [list 1.08 1.08 [expr {$top_width - 1.08}] [expr {$top_height - 1.08}]]
source $platform/openRoad/make_tracks.tcl

# the four lanes in a row along the north, the store along the south, all on the grid of their own views
foreach lane [lmap cell [get_cells -filter "ref_name == ctx_lane" *] { get_full_name $cell }] {
  regexp {(\d+)$} $lane -> index
  place_macro -macro_name $lane -location [lane_origin $index] -orientation R0 -exact
}
foreach store [lmap cell [get_cells -filter "ref_name == ctx_store" *] { get_full_name $cell }] {
  place_macro -macro_name $store -location $store_origin -orientation R0 -exact
}

# strips north of the lanes, between the lanes and south of the store
# Soft blockages keep global placement out of these rows, where the evaluator's registers were strung out far from
# the sequencer. They are removed after global placement, so repeaters and spare clusters can still stand there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_top [expr {$lane_origin_y + $lane_height}]
set lane_row_east [expr {[lindex [lane_origin 3] 0] + $lane_width}]
set strips [list [list $lane_origin_x0 $lane_top $lane_row_east $top_height]]
for {set lane 0} {$lane < 3} {incr lane} {
  set gap_west [expr {[lindex [lane_origin $lane] 0] + $lane_width}]
  lappend strips [list $gap_west $lane_origin_y [lindex [lane_origin [expr {$lane + 1}]] 0] $lane_top]
}
lassign $store_origin store_x store_y
lappend strips [list $store_x 0 [expr {$store_x + $store_width}] $store_y]
foreach strip $strips {
  set blockage [odb::dbBlockage_create $block {*}[lmap value $strip { expr {round($value * $dbu)} }]]
  $blockage setSoft
}

# the pixel bus crosses the die straight on M6 over the lane row, bit i at the same height on both sides
set pass_step 0.256
set pass_y0 [expr {$lane_origin_y + 3}]
foreach side {in out} x [list 0.12 [expr {$top_width - 0.12}]] {
  foreach port [get_ports pass_${side}*] {
    set name [get_full_name $port]
    regexp {\[(\d+)\]} $name -> bit
    set y [expr {0.016 + 0.064 * round(($pass_y0 + $bit * $pass_step - 0.016) / 0.064)}]
    place_pin -pin_name $name -layer M6 -pin_size {0.24 0.032} -location [list $x $y]
  }
}

# candidates west and decisions east, at the height of the store; control above the west column
set_io_pin_constraint -region left:10-120 -pin_names \
  [lmap port [get_ports cand_*] { get_full_name $port }]
set_io_pin_constraint -region right:10-120 -pin_names \
  [lmap port [get_ports dec_*] { get_full_name $port }]
set_io_pin_constraint -region top:2-41 -pin_names \
  [lmap port [get_ports {apb_* clk pclk rst_n presetn scan_* test_mode}] { get_full_name $port }]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks

