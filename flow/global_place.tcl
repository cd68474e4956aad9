source flow/libraries.tcl
read_db build/flow/spares.odb
read_sdc $block_sdc
source build/tech/rc.tcl
set_routing_layers -signal $tech_signal_layers -clock $tech_clock_layers

# the tree will run on M5, which has a third of the platform's clock wire resistance
set_wire_rc -clock -layer M5

# repair cells
set_dont_use [split [string trim [read [open build/tech/cells/repair.dont_use]]] "\n"]

# timing-driven global placement, below the core's free density so that lanes keep their logic near their pairs
place_timing_driven 0.60 1

write_db build/flow/global_place.odb
write_def build/flow/global_place.def
