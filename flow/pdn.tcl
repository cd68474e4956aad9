source flow/libraries.tcl
read_db $level_build/flow/taps.odb
source $level_build/tech/rc.tcl

# supply nets and grids of the block
source $level_block/pdn.tcl

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $level_build/flow/pdn.odb
write_def $level_build/flow/pdn.def
