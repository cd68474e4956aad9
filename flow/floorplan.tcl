source flow/libraries.tcl
read_lef $tech_lef
foreach lef [concat $tech_cell_lefs $tech_macro_lefs] {
  read_lef $lef
}
read_verilog build/synth/$block_design.v
link_design $block_design

# outline, rows and sites of the block
source block/floorplan.tcl
source build/tech/tracks.tcl

write_db build/flow/floorplan.odb
write_def build/flow/floorplan.def
