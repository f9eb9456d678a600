# netlist of a stitched database for the shift simulation
read_db $::env(DCR_DB)
write_verilog $::env(DCR_NETLIST)
