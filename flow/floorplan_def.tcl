# ==============================================================================
# floorplan_def.tcl      DEF of the floorplan with scan flops and taps
# ==============================================================================

read_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
