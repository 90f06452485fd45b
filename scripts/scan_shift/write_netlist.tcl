read_db $::env(SCAN_NETLIST_DB)
write_verilog $::env(SCAN_NETLIST)
