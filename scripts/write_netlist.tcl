read_db $::env(NETLIST_DB)

# taps and fillers have no function and no timing view
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
