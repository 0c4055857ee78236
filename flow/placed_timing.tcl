# ==============================================================================
# placed_timing.tcl      Placed timing of one mode at both corners
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(TIMING_SDC)
source [file join [file dirname [info script]] tree_latency.tcl]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set mode   $::env(TIMING_MODE)
set report $::env(REPORTS_DIR)/placed_timing_$mode.rpt

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

with_output_to_variable setup_wns { report_wns -max -digits 1 }
with_output_to_variable setup_tns { report_tns -max -digits 1 }
with_output_to_variable hold_worst { report_worst_slack -min -digits 1 }

set out [open $report w]
puts $out "mode $mode, placed, ideal clocks at the expected tree delay"
puts $out "setup (slow corner binds): [string trim $setup_wns], [string trim $setup_tns]"
puts $out "hold before repair (fast corner binds): [string trim $hold_worst]"
close $out

with_output_to_variable checks { check_setup -verbose }
with_output_to_variable setup_paths {
    report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
with_output_to_variable fast_paths {
    report_checks -corner fast -path_delay min -group_path_count 5 -digits 1
}

set out [open $report a]
puts $out "\n# check_setup\n$checks"
puts $out "\n# worst setup paths, slow corner\n$setup_paths"
puts $out "\n# worst hold paths, fast corner (before hold repair)\n$fast_paths"
close $out

puts [exec head -3 $report]
