source flow/libraries.tcl
read_db build/flow/taps.odb
source build/tech/rc.tcl

# supply nets and grids of the block
source block/pdn.tcl

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db build/flow/pdn.odb
write_def build/flow/pdn.def
