read_db $::env(RESULTS_DIR)/$::env(NETLIST_SOURCE).odb
write_verilog $::env(RESULTS_DIR)/$::env(NETLIST_SOURCE).v
