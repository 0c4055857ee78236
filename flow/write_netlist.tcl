# ==============================================================================
# write_netlist.tcl      Netlist of a flow stage for the equivalence check
# ==============================================================================

read_db $::env(RESULTS_DIR)/$::env(NETLIST_ODB)

# Tap cells have no function and no model
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST_OUT)
