# ==============================================================================
# scan_slew.tcl          Faster twins on scan enable nets over the slew target
# ==============================================================================

# Not in the flow: this stage ran after detailed routing in release 3.0's
# layout of commit 639d0f1 (make hs at that commit, SCAN_SLEW_TARGET=300).
# The layout of the fourth mend has no scan enable net over the target, and
# make hs no longer runs it.

# Under case analysis scan_en is a constant, whose slew no repair looks at,
# and the tree's repair after the clock tree estimates its wires from the
# placement. Sign-off holds the tree's pins to the slew limit in both modes,
# on the routed wires. Here, on extracted wires, the driver of each net of
# the tree whose worst pin slew is over SCAN_SLEW_TARGET ps goes to its LVT,
# then SLVT twin, nets nearest the port first, until the net meets the
# target. The twins share their footprints, so the routing stays as it is.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set slew_target $::env(SCAN_SLEW_TARGET)

set spef $::env(RESULTS_DIR)/5_2_scan_slew.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
file delete $spef

set setup_before [sta::worst_slack -max]
set hold_before  [sta::worst_slack -min]
unset_case_analysis [get_ports scan_en]

# Nets of the tree in order from the port, through buffers and inverters
proc tree_nets {} {
    set nets {}
    set queue [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
            }
        }
    }
    return $nets
}

# Worst slew of the net's pins, in ps
proc net_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set slew [get_property $pin slew_max]
        if {$slew > $worst} { set worst $slew }
    }
    return $worst
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# ------------------------------------------------------------------------------
# Swaps
# ------------------------------------------------------------------------------

set nets [tree_nets]
set swaps 0
foreach net $nets {
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set slew_before [net_slew $net]
    set master_before [[$driver getMaster] getName]
    foreach step {{_R _L} {_L _SL}} {
        if {[net_slew $net] <= $slew_target} break
        lassign $step from to
        set master [[$driver getMaster] getName]
        if {![regsub "_ASAP7_75t${from}\$" $master "_ASAP7_75t${to}" twin]} continue
        replace_cell [get_cells [$driver getName]] $twin
        incr swaps
    }
    if {[[$driver getMaster] getName] ne $master_before} {
        utl::info FLW 986 [format "scan slew: %s %s to %s, %.1f to %.1f ps" [$net getName] $master_before \
            [[$driver getMaster] getName] $slew_before [net_slew $net]]
    }
}

set short {}
foreach net $nets {
    set slew [net_slew $net]
    if {$slew > $slew_target} {
        set driver [net_driver $net]
        lappend short [format "%s %s %.1f" [$net getName] \
            [expr {$driver eq "" ? "port" : [[$driver getMaster] getName]}] $slew]
    }
}

set_case_analysis 0 [get_ports scan_en]
utl::info FLW 982 [format "scan slew: %d drivers taken to a faster twin on %d nets of the tree" $swaps [llength $nets]]
utl::info FLW 983 [format "scan slew: worst setup %.2f ps, hold %.2f ps before; %.2f ps, %.2f ps after" \
    $setup_before $hold_before [sta::worst_slack -max] [sta::worst_slack -min]]
foreach line $short {
    utl::warn FLW 984 "scan slew: over the target of $slew_target ps, net driver ps: $line"
}

if {![design_is_routed]} {
    utl::error FLW 985 "scan slew: nets are left unrouted"
}
write_db $::env(RESULTS_DIR)/5_2_route.odb
