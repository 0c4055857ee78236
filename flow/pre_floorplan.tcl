# ==============================================================================
# pre_floorplan.tcl      Settings ahead of the floorplan repair
# ==============================================================================

# The floorplan step resizes before any step sets the barred cells
set_dont_use $::env(DONT_USE_CELLS)

source [file join [file dirname [info script]] tree_latency.tcl]
