read_db $::env(RESULTS_DIR)/$::env(STEP).odb
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_FILE)
