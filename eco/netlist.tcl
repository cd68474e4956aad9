source flow/libraries.tcl
read_db $level_build/flow/final.odb
write_verilog $::env(ECO_NETLIST)
