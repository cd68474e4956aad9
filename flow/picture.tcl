source flow/level.tcl
source $level_build/tech/tech.tcl
read_lef $tech_lef
foreach lef [concat $tech_cell_lefs $tech_macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and macros, without the supply grid's wires
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $::env(PICTURE_PNG)
