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
# of an ungated branch's first buffer, or every load of the cfg_clk port.
# With CLOCK_DELAY_BELOW_GATES set, a gated branch is delayed below its gate
# instead, so that its stages switch only while the gate is open.
proc entry_pins {branch} {
    set block [ord::get_db_block]
    switch $branch {
        free    -
        sram    { return [list [[$block findInst core_clk_${branch}_root] findITerm A]] }
        cfg_clk     { return [[[$block findBTerm cfg_clk] getNet] getITerms] }
        adc_free    { return [list [[$block findInst adc_clk_free_root] findITerm A]] }
        adc_storage { return [list [[$block findInst u_sample_fifo/u_gate_storage/u_icg] findITerm CLK]] }
        default {
            set gate [$block findInst u_clock_ctrl/u_gate_$branch/u_icg]
            if {![info exists ::env(CLOCK_DELAY_BELOW_GATES)]} { return [list [$gate findITerm CLK]] }
            set loads {}
            foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
                if {[$iterm isInputSignal]} { lappend loads $iterm }
            }
            return $loads
        }
    }
}

# A layout may give the delay stages of some branches a cell of their own
# (CLOCK_DELAY_CELL on CLOCK_DELAY_BRANCHES). The stages ahead of a gate
# switch in every cycle, so a large cell there costs idle power.
set delay_cell   BUFx2_ASAP7_75t_R
set own_cell     [expr {[info exists ::env(CLOCK_DELAY_CELL)] ? $::env(CLOCK_DELAY_CELL) : $delay_cell}]
set own_branches [expr {[info exists ::env(CLOCK_DELAY_BRANCHES)] ? $::env(CLOCK_DELAY_BRANCHES) : {}}]
set tolerance   8.0
set most_stages 12

# ------------------------------------------------------------------------------
# Threshold of chosen branches
# ------------------------------------------------------------------------------

# The buffers and the gate of each branch in CLOCK_SLVT_BRANCHES go to their
# SLVT twins, whose delay grows less from the fast corner to the slow one.
# The other branches keep the tree's cells, whose power is lower.
proc branch_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
        lappend found $inst
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set found [concat $found [branch_buffers [$output getNet]]]
            }
        }
    }
    return $found
}

if {[info exists ::env(CLOCK_SLVT_BRANCHES)]} {
    set db [ord::get_db]
    set swapped {}
    foreach branch $::env(CLOCK_SLVT_BRANCHES) {
        set gate [$block findInst u_clock_ctrl/u_gate_$branch/u_icg]
        lappend swapped $gate
        set swapped [concat $swapped [branch_buffers [[$gate findITerm GCLK] getNet]]]
    }
    foreach inst $swapped {
        set name [[$inst getMaster] getName]
        if {![regexp {_75t_(L|R)$} $name]} continue
        $inst swapMaster [$db findMaster [regsub {_75t_(L|R)$} $name _75t_SL]]
    }
    utl::info FLW 945 "[llength $swapped] cells of the clock branches $::env(CLOCK_SLVT_BRANCHES) in SLVT"
}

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
    set cell   [expr {$branch in $own_branches ? $own_cell : $delay_cell}]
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
        insert_buffer -buffer_cell $cell -load_pins [get_pins $names] -location [list $x $y] \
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
