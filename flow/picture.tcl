set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set out $::env(OUT_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
read_def $out/2_placed.def

# six hundred pixels across, with the placement density in place of the cells, which are too small to see at that scale
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
save_image -resolution [expr {$width / 600.0}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Instances/StdCells/Sequential false} -display_option {Instances/StdCells/Combinational false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $out/$level.png
