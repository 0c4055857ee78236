# ==============================================================================
# path_classes.tcl       Failing paths of one mode and corner, by class
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set mode   $::env(CLASS_MODE)
set corner $::env(CORNERS)
set check  $::env(CLASS_CHECK)
set stage  $::env(CLASS_ODB)
set report $::env(CLASS_REPORT)

# Once the tree is built, clocks are propagated and port budgets count from
# its mean arrival; before, the tree stands in as its expected latency
read_db $::env(RESULTS_DIR)/$stage
set built [regexp {^[4-6]_} $stage]
if {$built} {
    set ::clock_tree_built 1
    read_sdc $::env(CLASS_SDC)
    set_propagated_clock [all_clocks]
} else {
    read_sdc $::env(CLASS_SDC)
    source [file join [file dirname [info script]] tree_latency.tcl]
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Routed stages read their extracted wires, earlier ones an estimate
if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
    read_spef $::env(CLASS_SPEF)
} elseif {[string match "5_1_grt*" $stage]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

proc unit_of {name} {
    set name [string trimleft $name "\\"]
    regexp {^([^./]+)[./]} $name -> name
    return $name
}

proc point_kind {point} {
    if {[get_property $point is_port]} {
        return port
    }
    set cell [get_cells -of_objects $point]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {[string match "fakeram*" $master]} {
        return sram
    }
    if {[string match "ICG*" $master]} {
        return gate
    }
    return reg
}

proc port_group {point} {
    set name [get_property $point name]
    regsub {\[\d+\]$} $name {} name
    foreach prefix {rx_ cw_ ser_ layer_ s_axi_ scan_in scan_out} {
        if {[string match "${prefix}*" $name]} {
            return [string trimright $prefix _]
        }
    }
    return $name
}

proc path_class {path} {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set start_clock [get_property [get_property $path startpoint_clock] name]
    set end_clock   [get_property [get_property $path endpoint_clock] name]
    set start_kind [point_kind $start]
    set end_kind   [point_kind $end]

    if {$start_kind eq "port"} {
        return "input [port_group $start]"
    }
    if {$end_kind eq "port"} {
        return "output [port_group $end]"
    }
    if {$start_clock ne $end_clock} {
        return "$start_clock to $end_clock"
    }
    if {$end_kind eq "gate"} {
        set name [get_full_name [get_cells -of_objects $end]]
        if {[string match "*u_gate*" $name] && ![string match "*u_clock_ctrl*" $name]} {
            return "SRAM gate enable"
        }
        return "regional gate enable"
    }
    if {$start_kind eq "sram"} {
        return "SRAM to register ([unit_of [get_full_name [get_cells -of_objects $end]]])"
    }
    if {$end_kind eq "sram"} {
        return "register to SRAM ([unit_of [get_full_name [get_cells -of_objects $end]]])"
    }
    return "$start_clock register to register ([unit_of [get_full_name [get_cells -of_objects $end]]])"
}

# ------------------------------------------------------------------------------
# Every endpoint, worst path each
# ------------------------------------------------------------------------------

set delay [expr {$check eq "setup" ? "max" : "min"}]
set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1000000 \
               -endpoint_path_count 1]

array set count {}
array set failing {}
array set worst {}
array set example {}
set total_failing 0
foreach path $paths {
    set class [path_class $path]
    set slack [get_property $path slack]
    if {![info exists count($class)]} {
        set count($class) 0
        set failing($class) 0
        set worst($class) $slack
        set example($class) $path
    }
    incr count($class)
    if {$slack < 0} {
        incr failing($class)
        incr total_failing
    }
    if {$slack < $worst($class)} {
        set worst($class) $slack
        set example($class) $path
    }
}

set out [open $report w]
puts $out "# $check, mode $mode, corner $corner, $stage: $total_failing of [llength $paths] endpoints fail"
puts $out [format "%-48s %9s %8s %11s  %s" class endpoints failing "worst (ps)" "worst endpoint"]
set rows {}
foreach class [array names count] {
    lappend rows [list $worst($class) $class]
}
foreach row [lsort -real -index 0 $rows] {
    set class [lindex $row 1]
    set end [get_full_name [get_property $example($class) endpoint]]
    puts $out [format "%-48s %9d %8d %11.1f  %s" $class $count($class) $failing($class) $worst($class) $end]
}
close $out

# ------------------------------------------------------------------------------
# Worst paths in full
# ------------------------------------------------------------------------------

with_output_to_variable detail {
    report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {cap slew fanout} -digits 1
}
set out [open $report a]
puts $out "\n# worst paths\n$detail"
close $out

puts [exec cat $report | sed -n {1,/^# worst paths/p}]
