source flow/libraries.tcl
read_db build/flow/macros.odb
read_sdc $block_sdc

source block/pins.tcl

write_db build/flow/pins.odb
write_def build/flow/pins.def
