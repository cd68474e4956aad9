source flow/libraries.tcl
read_lef $tech_lef
foreach lef [concat $tech_cell_lefs $tech_macro_lefs] {
  read_lef $lef
}
read_verilog build/synth/$block_design.v
link_design $block_design

# the synthesized netlist's own timing, no wires and ideal clocks, for the stage margins
read_sdc $block_sdc
source flow/endpoint_slacks.tcl
file mkdir build/flow/reports
write_endpoint_slacks build/flow/reports/synthesis_endpoints.tsv

# outline, rows and sites of the block
source block/floorplan.tcl
source build/tech/tracks.tcl

write_db build/flow/floorplan.odb
write_def build/flow/floorplan.def
