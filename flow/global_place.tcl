source flow/libraries.tcl
read_db $level_build/flow/spares.odb
read_sdc $block_sdc

# each clock gate's enable against the clock that the gate will see under the tree, by synthesis's rule
read_sdc $level_build/synth/gate_latency.sdc
source $level_build/tech/rc.tcl
set_routing_layers -signal $tech_signal_layers -clock $tech_clock_layers

# the tree will run on M5, which has a third of the platform's clock wire resistance
set_wire_rc -clock -layer M5

# repair cells
set_dont_use [split [string trim [read [open $level_build/tech/cells/repair.dont_use]]] "\n"]

# the block's own placement regions
if {[file exists $level_block/global_place.tcl]} {
  source $level_block/global_place.tcl
}

# timing-driven global placement at the block's density
place_timing_driven $block_place_density [expr {[info exists ::env(PLACE_SEED)] ? $::env(PLACE_SEED) : 1}]

write_db $level_build/flow/global_place.odb
write_def $level_build/flow/global_place.def
