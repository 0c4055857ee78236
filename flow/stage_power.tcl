# ==============================================================================
# stage_power.tcl        Power of a placed or routed stage
# ==============================================================================

# Typical corner, as the sign-off power figure uses
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}

set stage $::env(STAGE_ODB)
if {![regexp {^([1-6])_} [file tail $stage] -> step] || $step < 3} {
    utl::error FLW 990 "$stage is not a placed or routed stage"
}
read_db $::env(RESULTS_DIR)/$stage
read_sdc $::env(STAGE_SDC)

# ------------------------------------------------------------------------------
# Clocks and parasitics
# ------------------------------------------------------------------------------

# Before the tree is built, every clock stays ideal
set clocks ideal
if {$step >= 4} {
    set_propagated_clock [all_clocks]
    set clocks propagated
}

source $::env(PLATFORM_DIR)/setRC.tcl
if {$step == 6} {
    read_spef [file rootname $::env(RESULTS_DIR)/$stage].spef
    set parasitics extracted
} elseif {$step == 5} {
    if {![grt::have_routes]} {
        utl::error FLW 991 "$stage holds no global routes"
    }
    estimate_parasitics -global_routing
    set parasitics global_route
} else {
    estimate_parasitics -placement
    set parasitics placement
}

read_vcd -scope bcc_tb/dut $::env(STAGE_VCD)

# ------------------------------------------------------------------------------
# Annotated share
# ------------------------------------------------------------------------------

with_output_to_variable annotation { report_activity_annotation }
set pins        0
set unannotated -1
foreach line [split $annotation "\n"] {
    if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
        incr pins $count
        if {$source eq "unannotated"} {
            set unannotated $count
        }
    }
}
if {$pins == 0 || $unannotated < 0} {
    utl::error FLW 992 "no pin count in the activity annotation report:\n$annotation"
}

# ------------------------------------------------------------------------------
# Power by group
# ------------------------------------------------------------------------------

with_output_to_variable report { report_power -digits 4 }
puts $report
set groups [dict create]
foreach line [split $report "\n"] {
    if {[regexp {^(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%$} $line -> group internal switching leakage total]} {
        dict set groups $group $total
    }
}

set macros 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macros
    }
}

set out [open $::env(STAGE_PART) w]
puts $out [format "%-18s %s" database $::env(RESULTS_DIR)/$stage]
puts $out [format "%-18s %s" sdc $::env(STAGE_SDC)]
puts $out [format "%-18s %s" vcd $::env(STAGE_VCD)]
puts $out [format "%-18s %s" clocks $clocks]
puts $out [format "%-18s %s" parasitics $parasitics]
puts $out [format "%-18s %d" pins $pins]
puts $out [format "%-18s %d" annotated [expr {$pins - $unannotated}]]
puts $out [format "%-18s %d" macros $macros]
foreach group {Sequential Combinational Clock Macro} {
    if {![dict exists $groups $group] || ![string is double -strict [dict get $groups $group]]} {
        close $out
        file delete $::env(STAGE_PART)
        utl::error FLW 993 "no $group group in the power report:\n$report"
    }
    puts $out [format "%-18s %.4f" [string tolower $group]_mw [expr {[dict get $groups $group] * 1e3}]]
}
close $out

puts [exec cat $::env(STAGE_PART)]
