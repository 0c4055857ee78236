# ==============================================================================
# idle_power.tcl         Cell power of the final layout over one window
# ==============================================================================

# Typical corner, as the sign-off power figure uses, or the slow corner
# (SS, 0.63 V, 100 C), where the targets stand and leakage is highest
if {[info exists ::env(POWER_CORNER)] && $::env(POWER_CORNER) eq "slow"} {
    set libraries $::env(SLOW_LIB_FILES)
} else {
    set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
}
foreach lib $libraries {
    read_liberty $lib
}

# The functional SDC is read in place of 6_final.sdc, whose driving cells
# name the slow library
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

read_vcd -scope bcc_tb/dut $::env(POWER_VCD)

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
    utl::error FLW 960 "no pin count in the activity annotation report:\n$annotation"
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

# Standard cells are every group but the macros and pads
set out [open $::env(POWER_PART) w]
puts $out [format "%-18s %s" vcd $::env(POWER_VCD)]
puts $out [format "%-18s %d" pins $pins]
puts $out [format "%-18s %d" annotated [expr {$pins - $unannotated}]]
puts $out [format "%-18s %d" macros $macros]
set cell_power 0.0
foreach group {Sequential Combinational Clock Macro} {
    if {![dict exists $groups $group] || ![string is double -strict [dict get $groups $group]]} {
        utl::error FLW 961 "no $group group in the power report:\n$report"
    }
    set total [dict get $groups $group]
    puts $out [format "%-18s %.4f" [string tolower $group]_mw [expr {$total * 1e3}]]
    if {$group ne "Macro"} {
        set cell_power [expr {$cell_power + $total}]
    }
}
puts $out [format "%-18s %.4f" cell_mw [expr {$cell_power * 1e3}]]
close $out

puts [exec cat $::env(POWER_PART)]
