source flow/libraries.tcl
read_db build/flow/spares.odb
read_sdc $block_sdc

# each clock gate's enable against the clock that the gate will see under the tree, by synthesis's rule
read_sdc build/synth/gate_latency.sdc
source build/tech/rc.tcl
set_routing_layers -signal $tech_signal_layers -clock $tech_clock_layers

# the tree will run on M5, which has a third of the platform's clock wire resistance
set_wire_rc -clock -layer M5

# repair cells
set_dont_use [split [string trim [read [open build/tech/cells/repair.dont_use]]] "\n"]

# the block's own placement regions
if {[file exists block/global_place.tcl]} {
  source block/global_place.tcl
}

# timing-driven global placement, below the core's free density so that lanes keep their logic near their pairs
place_timing_driven 0.60 [expr {[info exists ::env(PLACE_SEED)] ? $::env(PLACE_SEED) : 1}]

write_db build/flow/global_place.odb
write_def build/flow/global_place.def
