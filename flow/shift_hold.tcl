# ==============================================================================
# shift_hold.tcl         Hold repair in scan shift mode after the tree
# ==============================================================================

# The flow repairs against the functional constraints alone. In shift mode
# scan_clk drives all three trees, so the sample FIFO's crossings and the
# reset pins become same-clock paths with a hold check, which the functional
# mode leaves out. This step repairs hold against the shift constraints on
# the clock tree database, in a session of its own. Setup in the functional
# mode is repaired again at global routing.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement

estimate_parasitics -placement
report_worst_slack -min -digits 1
write_db $::env(RESULTS_DIR)/4_cts.odb
