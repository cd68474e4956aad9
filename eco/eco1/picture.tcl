source build/tech/tech.tcl
read_lef $tech_lef
foreach lef [concat $tech_cell_lefs $tech_macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the ECO's cells, highlighted over the released layout without its wires; highlighting needs the GUI, which runs
# offscreen
foreach pattern {eco1_* *values_filtered* *filtered_sum* *u_gather.filtered*} {
  select -type Inst -name $pattern -highlight 0
}
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {Misc/Instances/Names false}]
save_image -resolution 0.1 -area {0 0 302.616 77.76} {*}$options $::env(PICTURE_PNG)

# the register block, where most of the change lies
save_image -resolution 0.02 -area {110 40 170 77} {*}$options $::env(PICTURE_ZOOM_PNG)
exit
