# ==============================================================================
# cts_def.tcl            DEF of the clock tree stage
# ==============================================================================

read_db $::env(RESULTS_DIR)/4_cts.odb
write_def $::env(RESULTS_DIR)/4_cts.def
