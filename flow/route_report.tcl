# ==============================================================================
# route_report.tcl       Timing at the end of global routing
# ==============================================================================

estimate_parasitics -global_routing

puts "global route: setup at the slow corner, hold at the fast one"
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
