# ==============================================================================
# eco_route.tcl          Detailed routing of the nets that the ECO changed
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN_ODB)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

if {![grt::have_routes]} {
    utl::error FLW 975 "ECO: $::env(ECO_IN_ODB) has no global routes"
}

# Nets with wires keep them; the router takes the rest from their guides
set route_args [list -output_drc $::env(REPORTS_DIR)/7_eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
    repair_antennas
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/7_eco_antennas.log

if {![design_is_routed]} {
    utl::error FLW 976 "ECO: nets are left unrouted"
}

write_db $::env(ECO_OUT_ODB)
