read_db $::env(RESULTS_DIR)/3_place.odb
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST)
