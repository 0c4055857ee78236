# ==============================================================================
# clock_balance.tcl      Balance of the clock branches after the tree
# ==============================================================================

source [file join [file dirname [info script]] clock_latency.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Branch balance
# ------------------------------------------------------------------------------

# Late latency at the slow corner, averaged over a branch's pins
proc late_mean {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Pins ahead of which a branch is delayed: the gate's clock input, the input
# of an ungated branch's first buffer, or every load of the cfg_clk port
proc entry_pins {branch} {
    set block [ord::get_db_block]
    switch $branch {
        free    -
        sram    { return [list [[$block findInst core_clk_${branch}_root] findITerm A]] }
        cfg_clk     { return [[[$block findBTerm cfg_clk] getNet] getITerms] }
        adc_free    { return [list [[$block findInst adc_clk_free_root] findITerm A]] }
        adc_storage { return [list [[$block findInst u_sample_fifo/u_gate_storage/u_icg] findITerm CLK]] }
        default { return [list [[$block findInst u_clock_ctrl/u_gate_$branch/u_icg] findITerm CLK]] }
    }
}

# A layout may give the delay stages a cell of its own (CLOCK_DELAY_CELL)
set delay_cell  [expr {[info exists ::env(CLOCK_DELAY_CELL)] ? $::env(CLOCK_DELAY_CELL) : "BUFx2_ASAP7_75t_R"}]
set tolerance   8.0
set most_stages 12

estimate_parasitics -placement
set branches [clock_branch::branches]

# A sample of each branch is enough: a delay ahead of it moves all its pins
set samples [dict create]
dict for {branch pins} $branches {
    set stride [expr {max(1, [llength $pins] / 64)}]
    set sample {}
    for {set i 0} {$i < [llength $pins]} {incr i $stride} { lappend sample [lindex $pins $i] }
    dict set samples $branch $sample
}

set means [dict create]
dict for {branch sample} $samples {
    dict set means $branch [late_mean $sample]
}
set core_branches [concat $clock_branch::regions free]
set target [tcl::mathfunc::max {*}[lmap branch $core_branches { dict get $means $branch }]]
utl::info FLW 943 [format "branch target %.1f ps (late, slow corner)" $target]

dict for {branch sample} $samples {
    set before [dict get $means $branch]
    set mean   $before
    set stages 0
    set step   0.0
    while {$stages < $most_stages} {
        if {$step == 0.0 && $target - $mean <= $tolerance} break
        if {$step > 0.0 && round(($target - $mean) / $step) < 1} break

        set loads [entry_pins $branch]
        set box   [[[lindex $loads 0] getInst] getBBox]
        set x     [expr {double([$box xMin]) / $dbu - 1.0}]
        set y     [expr {double([$box yMin]) / $dbu}]
        set names [lmap iterm $loads { expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"} }]
        insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $names] -location [list $x $y] \
            -buffer_name clock_delay_$branch -net_name clock_delay_$branch
        estimate_parasitics -placement
        set mean [late_mean $sample]
        incr stages

        # The first stage gives the step: stop at the count nearest the target
        if {$stages == 1} {
            set step [expr {max(5.0, $mean - $before)}]
        }
    }
    utl::info FLW 944 [format "%-8s %6.1f ps, %2d delay stages, %6.1f ps" $branch $before $stages $mean]
}
