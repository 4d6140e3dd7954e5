set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set out $::env(OUT_DIR)
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "2_placed"}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
read_def $out/$stage.def

# six hundred pixels across; cells are too small to see at that scale, so a placement shows its density and a
# routed layout its signal wires
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/StdCells/Sequential false} -display_option {Instances/StdCells/Combinational false}]
if {$stage eq "2_placed"} {
  lappend options -display_option {{Heat Maps/Placement Density} true}
  set name $level
} else {
  lappend options -display_option {{Instances/Physical/Fill cell} false}
  set name ${level}_routed
}

# the top's three areas of its own cells, bounded by rulers with their lengths, and the registers that the floorplan
# sets by hand, highlighted: the decision path in the first colour and the candidate port in the second
# At six hundred pixels these registers are a pixel wide, so the top is drawn at twice that.
set marked {}
set rulers {}
set labels {}
if {$level eq "ctx_top"} {
  source flow/geometry.tcl
  set east_x [expr {[lindex [lane_origin 3] 0] + $lane_width}]
  set channel_y [expr {[lindex $store_origin 1] + $store_height}]
  set core_top [expr {$top_height - 1.08}]
  lappend rulers [list $lane_origin_x0 1.08 $lane_origin_x0 $core_top] [list $east_x 1.08 $east_x $core_top]
  lappend rulers [list $lane_origin_x0 $channel_y $east_x $channel_y] [list $lane_origin_x0 $lane_origin_y $east_x $lane_origin_y]
  lappend labels [list 50 [expr {$core_top - 12}] "west column"] [list 170 [expr {$channel_y + 5}] channel]
  lappend labels [list [expr {($east_x + $top_width) / 2}] [expr {$core_top - 12}] east]
  foreach inst [[ord::get_db_block] getInsts] {
    set inst_name [$inst getName]
    if {[regexp {^(u_seq/dec_|g_dec|u_dec_port\.)} $inst_name]} {
      lappend marked $inst_name 0
    } elseif {[regexp {^u_seq/(cand_beat|cand_seen|ready_pin)} $inst_name]} {
      lappend marked $inst_name 1
    }
  }
  puts "registers marked: [expr {[llength $marked] / 2}]"
  set width [expr {$width / 2}]
}

# highlights need the viewer, which runs here without a screen
gui::show {
  foreach {inst_name group} $marked {
    gui::highlight_inst $inst_name $group
  }
  foreach ruler $rulers {
    gui::add_ruler {*}$ruler "" "" 0
  }
  foreach label $labels {
    gui::add_label {*}$label
  }
  save_image -resolution [expr {$width / 600.0}] {*}$options $out/$name.png
  gui::hide
} false
