source flow/libraries.tcl
read_db $level_build/flow/macros.odb
read_sdc $block_sdc

source $level_block/pins.tcl

write_db $level_build/flow/pins.odb
write_def $level_build/flow/pins.def
