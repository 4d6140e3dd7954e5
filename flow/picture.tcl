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
save_image -resolution [expr {$width / 600.0}] {*}$options $out/$name.png
