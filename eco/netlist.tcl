source flow/libraries.tcl
read_db build/flow/final.odb
write_verilog $::env(ECO_NETLIST)
