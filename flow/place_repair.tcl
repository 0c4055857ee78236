# ==============================================================================
# place_repair.tcl       Setup repair on the placed design
# ==============================================================================

# Placed timing is judged before the tree, so setup is repaired here already,
# with the scan flops and clock gates in place; hold waits for the tree
estimate_parasitics -placement
repair_timing -setup -setup_margin 0

# Release 4.0 places the cell of each port at its pin before legalization
if {[info exists ::env(PORT_CELLS_AT_PINS)]} {
    source [file join [file dirname [info script]] port_cells.tcl]
}
