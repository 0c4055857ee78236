# ==============================================================================
# write_views.tcl        Hand-off views of the routed block
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/6_final.odb

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

if {[info exists ::env(VIEWS_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
}

# ------------------------------------------------------------------------------
# Timing model and constraints
# ------------------------------------------------------------------------------

if {![info exists ::env(VIEWS_SDC)]} {
    exit 0
}

foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# The port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(VIEWS_LIBERTY)]} {
    set library [file rootname [file tail $::env(VIEWS_LIBERTY)]]
    write_timing_model -library_name $library -cell_name $::env(DESIGN_NAME) $::env(VIEWS_LIBERTY)
}

if {[info exists ::env(VIEWS_SDC_OUT)]} {
    write_sdc -no_timestamp $::env(VIEWS_SDC_OUT)
}
