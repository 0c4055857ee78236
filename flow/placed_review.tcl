# ==============================================================================
# placed_review.tcl      DEF and congestion of the placed design
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def

# ------------------------------------------------------------------------------
# Congestion by a trial global route
# ------------------------------------------------------------------------------

source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/placed_congestion.rpt
