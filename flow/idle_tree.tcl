# ==============================================================================
# idle_tree.tcl          Clock tree cell power over the idle window at SS
# ==============================================================================

# The cells of each clock's tree, found from its port through buffers,
# inverters and clock gates, split into those ahead of every gate, which
# run in the idle slot, and those behind one. Each line gives the count and
# the cell power at SS, 0.63 V, 100 C over the idle window's activity.
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef
read_vcd -scope bcc_tb/dut $::env(POWER_VCD)

set block [ord::get_db_block]
set out [open $::env(IDLE_TREE) w]
puts $out [format "%-10s %-7s %6s %9s %9s %9s %9s" clock part cells internal switching leakage total_mw]
foreach port {core_clk adc_clk cfg_clk} {
    set term [$block findBTerm $port]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        utl::error FLW 987 "idle tree: no net on port $port"
    }
    set behind [dict create]
    set queue [list [list [$term getNet] 0]]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net gated
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV|ICG)} $master]} continue
            if {[dict exists $behind [$inst getName]]} continue
            dict set behind [$inst getName] $gated
            set next [expr {$gated || [string match ICG* $master]}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] $next]
                }
            }
        }
    }
    foreach part {0 1} {
        set count 0
        set sums {0.0 0.0 0.0 0.0}
        dict for {name gated} $behind {
            if {$gated != $part} continue
            incr count
            set power [sta::instance_power [get_cells $name] [sta::cmd_corner]]
            set sums [lmap sum $sums value $power {expr {$sum + $value}}]
        }
        lassign $sums internal switching leakage total
        puts $out [format "%-10s %-7s %6d %9.4f %9.4f %9.4f %9.4f" $port [expr {$part ? "behind" : "ahead"}] \
            $count [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
    }
}
close $out
puts [exec cat $::env(IDLE_TREE)]
