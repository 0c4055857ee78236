# ==============================================================================
# clock_repair.tcl       Branch balance and timing repair after the tree
# ==============================================================================

source [file join [file dirname [info script]] clock_balance.tcl]

# ------------------------------------------------------------------------------
# Constraints against the built tree
# ------------------------------------------------------------------------------

# Port budgets count from the mean arrival of the built tree, so the SDC is
# read again now that the tree stands
set ::clock_tree_built 1
read_sdc $::env(CLOSING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency -digits 1

# ------------------------------------------------------------------------------
# Setup and hold repair
# ------------------------------------------------------------------------------

repair_timing_helper
detailed_placement

estimate_parasitics -placement
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
