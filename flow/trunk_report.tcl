# ==============================================================================
# trunk_report.tcl       Clock trunk report and its check
# ==============================================================================

# Run with TRUNK_PART set, the script measures one mode at one corner and
# writes that part of the report. Run with TRUNK_CHECK set, it reads a whole
# report back, and fails on a missing section, a line it can't read or a
# figure over its limit.

set insertion_limit 350.0
set skew_limit      80.0
set share_limit     75.0
set least_gates     5

set modes   {func shift}
set corners {slow fast}

# ------------------------------------------------------------------------------
# Measure one mode at one corner
# ------------------------------------------------------------------------------

# Each clock gate that drives a macro's clock pin, with that pin
proc sram_gates {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lappend found [$inst getName] [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    return $found
}

proc measure_part {mode corner odb sdc part} {
    read_db $odb
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    source $::env(PLATFORM_DIR)/setRC.tcl

    # Where extraction refuses the layout, the placement estimate stands in,
    # and the report says so
    set parasitics "placement estimate"
    if {[design_is_routed]} {
        set extract_args [expr {[info exists ::env(EXTRACT_ARGS)] ? $::env(EXTRACT_ARGS) : ""}]
        if {[catch {extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$extract_args} message]} {
            utl::warn FLW 950 "extraction failed ($message), timing on the placement estimate"
            estimate_parasitics -placement
        } else {
            write_spef $part.spef
            read_spef $part.spef
            file delete $part.spef
            set parasitics "extracted"
        }
    } else {
        estimate_parasitics -placement
    }

    set block    [ord::get_db_block]
    set branches [clock_branch::branches]
    set out      [open $part w]

    # Branch rows
    puts $out "# $mode mode, $corner corner, parasitics $parasitics"
    puts $out "\[latency $mode $corner\]"
    puts $out [format "%-10s %6s %8s %8s %8s %8s" branch pins min mean max skew]
    set domains [dict create]
    dict for {branch pins} $branches {
        lassign [clock_branch::summary $pins] least mean most
        puts $out [format "%-10s %6d %8.1f %8.1f %8.1f %8.1f" $branch [llength $pins] $least $mean $most [expr {$most - $least}]]
        dict lappend domains scan_clk {*}$pins
        if {$branch in {adc_free adc_storage}} {
            dict lappend domains adc_clk {*}$pins
        } elseif {$branch ne "cfg_clk"} {
            dict lappend domains core_clk {*}$pins
        }
    }

    # Clock rows: every register and SRAM that the clock reaches, gated
    # branches included; cfg_clk has one branch, and adc_clk two
    if {$mode ne "shift"} {
        dict unset domains scan_clk
    }
    dict for {domain pins} $domains {
        lassign [clock_branch::summary $pins] least mean most
        puts $out [format "%-10s %6d %8.1f %8.1f %8.1f %8.1f" $domain [llength $pins] $least $mean $most [expr {$most - $least}]]
    }

    # Enable slack: setup slack from the enable flop to the gate's ENA
    if {$mode eq "func"} {
        puts $out "\[enable $mode $corner\]"
        puts $out [format "%-10s %8s" region slack]
        foreach region $clock_branch::regions {
            set pin [get_pins u_clock_ctrl/u_gate_$region/u_icg/ENA]
            puts $out [format "%-10s %8.1f" $region [get_property $pin slack_max]]
        }
    } else {
        puts $out "# shift mode: scan_en holds every gate open, so no enable path is timed"
    }

    # SRAM gates: each macro's clock pin against the core_clk mean, and the
    # gate's enable slack
    set sram_gates [sram_gates $block]
    if {$mode eq "func" && [llength $sram_gates] > 0} {
        lassign [clock_branch::summary [dict get $domains core_clk]] - core_mean -
        puts $out "\[sram $mode $corner\]"
        puts $out [format "%-38s %9s %8s %8s" gate insertion skew enable]
        foreach {gate macro_pin} $sram_gates {
            lassign [clock_branch::summary [list $macro_pin]] - arrival -
            set slack [get_property [get_pins $gate/ENA] slack_max]
            puts $out [format "%-38s %9.1f %8.1f %8.1f" $gate $arrival [expr {$arrival - $core_mean}] $slack]
        }
    }

    # Gates and the share of core_clk flops behind them
    if {$mode eq "func" && $corner eq "slow"} {
        set gated 0
        foreach region $clock_branch::regions {
            incr gated [llength [dict get $branches $region]]
        }
        set flops 0
        foreach cell [all_registers -clock core_clk -edge_triggered -cells] {
            if {![[[$block findInst [get_full_name $cell]] getMaster] isBlock]} { incr flops }
        }
        set gates 0
        foreach inst [$block getInsts] {
            if {[string match ICG* [[$inst getMaster] getName]]} { incr gates }
        }
        puts $out "\[gates\]"
        puts $out [format "gates %d" $gates]
        puts $out [format "sram_gates %d" [expr {[llength [sram_gates $block]] / 2}]]
        puts $out [format "gated_flops %d" $gated]
        puts $out [format "core_clk_flops %d" $flops]
        puts $out [format "gated_share %.1f" [expr {100.0 * $gated / $flops}]]
    }
    close $out
}

# ------------------------------------------------------------------------------
# Read a whole report back
# ------------------------------------------------------------------------------

proc check_report {file} {
    set failures {}
    set sections [dict create]
    set section ""
    set number {-?[0-9]+(\.[0-9]+)?}
    set in [open $file]
    set line_number 0
    while {[gets $in line] >= 0} {
        incr line_number
        set line [string trim $line]
        if {$line eq "" || [string match "#*" $line]} continue
        if {[regexp {^\[(.+)\]$} $line -> section]} {
            dict set sections $section {}
            continue
        }
        if {$section eq ""} {
            lappend failures "line $line_number lies outside any section: $line"
            continue
        }
        set kind [lindex $section 0]
        if {$kind eq "latency"} {
            if {[lindex $line 0] eq "branch"} continue
            if {![regexp "^(\\S+)\\s+(\[0-9\]+)\\s+($number)\\s+($number)\\s+($number)\\s+($number)$" $line \
                    -> name pins least - mean - most - skew]} {
                lappend failures "line $line_number can't be read: $line"
                continue
            }
            dict set sections $section $name [list $pins $least $mean $most $skew]
        } elseif {$kind eq "enable"} {
            if {[lindex $line 0] eq "region"} continue
            if {![regexp "^(\\S+)\\s+($number)$" $line -> name slack]} {
                lappend failures "line $line_number can't be read: $line"
                continue
            }
            dict set sections $section $name $slack
        } elseif {$kind eq "idle" && [string match "*_window_ns *" $line]} {
            if {![regexp "^(\\S+)\\s+($number)\\s+($number)$" $line -> name start - end -]} {
                lappend failures "line $line_number can't be read: $line"
                continue
            }
            dict set sections $section $name [list $start $end]
        } elseif {$kind eq "sram"} {
            if {[lindex $line 0] eq "gate"} continue
            if {![regexp "^(\\S+)\\s+($number)\\s+($number)\\s+($number)$" $line -> name insertion - skew - slack -]} {
                lappend failures "line $line_number can't be read: $line"
                continue
            }
            dict set sections $section $name [list $insertion $skew $slack]
        } elseif {$kind eq "gates" || $kind eq "idle"} {
            if {![regexp "^(\\S+)\\s+($number)$" $line -> name value]} {
                lappend failures "line $line_number can't be read: $line"
                continue
            }
            dict set sections $section $name $value
        } else {
            lappend failures "line $line_number is in an unknown section \[$section\]"
        }
    }
    close $in

    # Sections and rows that must be there
    set branch_rows {comb meas search seq table free sram cfg_clk adc_free adc_storage adc_clk core_clk}
    foreach mode $::modes {
        foreach corner $::corners {
            set rows $branch_rows
            if {$mode eq "shift"} { lappend rows scan_clk }
            set name "latency $mode $corner"
            if {![dict exists $sections $name]} {
                lappend failures "section \[$name\] is missing"
                continue
            }
            foreach row $rows {
                if {![dict exists $sections $name $row]} {
                    lappend failures "section \[$name\] has no row $row"
                    continue
                }
                lassign [dict get $sections $name $row] pins least mean most skew
                if {$most > $::insertion_limit} {
                    lappend failures "$mode $corner $row: insertion delay $most ps, over $::insertion_limit"
                }
                if {$row in {core_clk cfg_clk adc_clk scan_clk} && $skew > $::skew_limit} {
                    lappend failures "$mode $corner $row: skew $skew ps, over $::skew_limit"
                }
            }
        }
        if {$mode ne "func"} continue
        foreach corner $::corners {
            set name "enable $mode $corner"
            if {![dict exists $sections $name]} {
                lappend failures "section \[$name\] is missing"
                continue
            }
            foreach region {comb meas search seq table} {
                if {![dict exists $sections $name $region]} {
                    lappend failures "section \[$name\] has no row $region"
                } elseif {[dict get $sections $name $region] < 0} {
                    lappend failures "$mode $corner: enable slack of $region is [dict get $sections $name $region] ps"
                }
            }
        }
    }
    # The idle-power check judges its own limit; here the figure must be there
    if {![dict exists $sections "idle power"]} {
        lappend failures "section \[idle power\] is missing"
    } else {
        foreach row {load_window_ns idle_window_ns load_cell_mw idle_cell_mw idle_load_pct} {
            if {![dict exists $sections "idle power" $row]} {
                lappend failures "section \[idle power\] has no row $row"
            }
        }
    }
    if {![dict exists $sections gates]} {
        lappend failures "section \[gates\] is missing"
    } else {
        foreach row {gates sram_gates gated_flops core_clk_flops gated_share} {
            if {![dict exists $sections gates $row]} {
                lappend failures "section \[gates\] has no row $row"
            }
        }
        if {[dict exists $sections gates gates] && [dict get $sections gates gates] < $::least_gates} {
            lappend failures "[dict get $sections gates gates] clock gates, at least $::least_gates wanted"
        }
        if {[dict exists $sections gates gated_share] && [dict get $sections gates gated_share] < $::share_limit} {
            lappend failures "[dict get $sections gates gated_share]% of core_clk flops behind gates, at least $::share_limit% wanted"
        }
    }

    # SRAM gates, where the layout has them: one row each at both corners.
    # A release that gives its count in TRUNK_SRAM_GATES must have exactly
    # that many, in [gates] and in each section.
    set wanted [expr {[info exists ::env(TRUNK_SRAM_GATES)] ? $::env(TRUNK_SRAM_GATES) : ""}]
    if {$wanted ne "" && [dict exists $sections gates sram_gates] && [dict get $sections gates sram_gates] != $wanted} {
        lappend failures "section \[gates\] gives [dict get $sections gates sram_gates] SRAM gates, $wanted expected"
    }
    if {$wanted ne "" || ([dict exists $sections gates sram_gates] && [dict get $sections gates sram_gates] > 0)} {
        set expected [expr {$wanted ne "" ? $wanted : [dict get $sections gates sram_gates]}]
        foreach corner $::corners {
            set name "sram func $corner"
            if {![dict exists $sections $name]} {
                lappend failures "section \[$name\] is missing"
                continue
            }
            set rows [dict get $sections $name]
            if {[dict size $rows] != $expected} {
                lappend failures "section \[$name\] has [dict size $rows] gates, $expected expected"
            }
            dict for {gate figures} $rows {
                lassign $figures insertion skew slack
                if {$insertion > $::insertion_limit} {
                    lappend failures "func $corner $gate: insertion delay $insertion ps, over $::insertion_limit"
                }
                if {abs($skew) > $::skew_limit} {
                    lappend failures "func $corner $gate: $skew ps from the core_clk mean, over $::skew_limit"
                }
                if {$slack < 0} {
                    lappend failures "func $corner $gate: enable slack $slack ps"
                }
            }
        }
    }
    return $failures
}

# ------------------------------------------------------------------------------
# Entry
# ------------------------------------------------------------------------------

if {[info exists ::env(TRUNK_PART)]} {
    source $::env(SCRIPTS_DIR)/util.tcl
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    source [file join [file dirname [info script]] clock_latency.tcl]
    measure_part $::env(TRUNK_MODE) $::env(CORNERS) $::env(TRUNK_ODB) $::env(TRUNK_SDC) $::env(TRUNK_PART)
    exit 0
}

set failures [check_report $::env(TRUNK_CHECK)]
foreach failure $failures {
    puts "TRUNK REPORT FAILED: $failure"
}
if {[llength $failures] > 0} {
    exit 1
}
puts "TRUNK REPORT PASSED: $::env(TRUNK_CHECK)"
