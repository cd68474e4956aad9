source flow/libraries.tcl
read_lef $tech_lef
foreach lef [concat $tech_cell_lefs $tech_macro_lefs] {
  read_lef $lef
}
read_verilog $level_build/synth/$block_design.v
link_design $block_design

# outline, rows and sites of the block
source $level_block/floorplan.tcl
source $level_build/tech/tracks.tcl

write_db $level_build/flow/floorplan.odb
write_def $level_build/flow/floorplan.def
