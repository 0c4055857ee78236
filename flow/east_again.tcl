# ==============================================================================
# east_again.tcl         East outputs balanced again after the port ECO
# ==============================================================================

# The port ECO moves the drivers of the cw outputs below the codebooks some
# 20 um to their pins, after the east outputs were balanced on the routed
# wires. Their delay stages then drive the long wire, and in release 5.0's
# first layout cw_data[12] kept 1 ps of setup with 15 ps of hold. The east
# step runs once more on the final wires, so each output's stage count
# matches its own path again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/fastroute.tcl

source [file join [file dirname [info script]] east_hold.tcl]

if {![design_is_routed]} {
    utl::error FLW 995 "east outputs: nets are left unrouted"
}
write_db $::env(RESULTS_DIR)/5_2_route.odb
