# ==============================================================================
# tree_latency.tcl       Expected clock tree delay before the tree
# ==============================================================================

# Until the tree is built, give the real clocks the insertion delay that it is
# expected to have. Ports on ser_vclk, whose 250 ps source latency stands for
# that tree, are then timed as they will be after it.
set expected_tree_latency 250

foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_clock_latency $expected_tree_latency $clock
    }
}
