# ==============================================================================
# clock_balance.tcl      SRAM clock pins and branch balance after the tree
# ==============================================================================

source [file join [file dirname [info script]] clock_latency.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# SRAM clock pins onto the ungated register tree
# ------------------------------------------------------------------------------

# Leaf nets of the ungated branch: those that reach register clock pins
set leaf_nets {}
set queue [list [$block findNet core_clk_free]]
while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set leaf  0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
            lappend queue [[$inst findITerm Y] getNet]
        } elseif {[[$inst getMaster] isSequential]} {
            set leaf 1
        }
    }
    if {$leaf && [$net getName] ne "core_clk_free"} { lappend leaf_nets $net }
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set box [[$iterm getInst] getBBox]
            return [list [$box xCenter] [$box yCenter]]
        }
    }
    return {0 0}
}

set hung 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm clk]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] ne "NULL"} continue

    set pin_box [$clock_pin getBBox]
    set best ""
    set best_distance 1e18
    foreach net $leaf_nets {
        lassign [driver_location $net] x y
        set distance [expr {abs($x - [$pin_box xCenter]) + abs($y - [$pin_box yCenter])}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $clock_pin connect $best
    utl::info FLW 941 [format "%s/clk on %s, %.1f um from its driver" \
        [$inst getName] [$best getName] [expr {$best_distance / $dbu}]]
    incr hung
}
if {$hung != 13} {
    utl::warn FLW 942 "$hung SRAM clock pins hung on the ungated tree, 13 expected"
}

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
# of the ungated branch's first buffer, or every load of a clock port
proc entry_pins {branch} {
    set block [ord::get_db_block]
    switch $branch {
        free    { return [list [[$block findInst core_clk_free_root] findITerm A]] }
        cfg_clk -
        adc_clk { return [[[$block findBTerm $branch] getNet] getITerms] }
        default { return [list [[$block findInst u_clock_ctrl/u_gate_$branch/u_icg] findITerm CLK]] }
    }
}

set delay_cell  BUFx2_ASAP7_75t_R
set tolerance   8.0
set most_stages 12

estimate_parasitics -placement
set branches [clock_branch::branches]

# A sample of each branch is enough: a delay ahead of it moves all its pins
set samples [dict create]
dict for {branch pins} $branches {
    set step [expr {max(1, [llength $pins] / 64)}]
    set sample {}
    for {set i 0} {$i < [llength $pins]} {incr i $step} { lappend sample [lindex $pins $i] }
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
    while {$target - $mean > $tolerance && $stages < $most_stages} {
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
    }
    utl::info FLW 944 [format "%-8s %6.1f ps, %2d delay stages, %6.1f ps" $branch $before $stages $mean]
}
