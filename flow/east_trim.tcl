# ==============================================================================
# east_trim.tcl          Slower twins on east outputs short of hold
# ==============================================================================

# After the east step a few cw outputs can still sit under the hold target
# with setup to spare, because a whole SLVT stage costs more setup than they
# have. Here the delay buffers between the port register and the port
# driver go to their LVT, then RVT twins, one cell at a time, until the
# output meets the hold target or the next swap would take setup under the
# floor. The twins share their footprints, so the routing stays as it is.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set hold_target $::env(EAST_TRIM_HOLD)
set setup_floor $::env(EAST_SETUP_FLOOR)

set spef $::env(RESULTS_DIR)/5_2_east_trim.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
file delete $spef

# Buffers from the port driver back to the register, the driver left out
proc trim_buffers {port_name} {
    set buffers {}
    set net [[[ord::get_db_block] findBTerm $port_name] getNet]
    set first 1
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} break
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV)x} $master]} break
        if {!$first && [string match BUFx* $master]} { lappend buffers $inst }
        set first 0
        set net "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    return $buffers
}

# ------------------------------------------------------------------------------
# Swaps
# ------------------------------------------------------------------------------

set swaps 0
set short {}
foreach port [get_ports {cw_valid cw_data[*]}] {
    set name [get_full_name $port]
    if {[get_property $port slack_min] >= $hold_target} continue

    set done 0
    foreach step {{_SL _L} {_L _R}} {
        lassign $step from to
        foreach inst [trim_buffers $name] {
            set master [[$inst getMaster] getName]
            if {![regsub "_ASAP7_75t${from}\$" $master "_ASAP7_75t${to}" twin]} continue
            replace_cell [get_cells [$inst getName]] $twin
            if {[get_property $port slack_max] < $setup_floor} {
                replace_cell [get_cells [$inst getName]] $master
                set done 1
                break
            }
            incr swaps
            if {[get_property $port slack_min] >= $hold_target} {
                set done 1
                break
            }
        }
        if {$done} break
    }
    if {[get_property $port slack_min] < $hold_target} {
        lappend short [format "%s %.2f/%.2f" $name [get_property $port slack_min] [get_property $port slack_max]]
    }
}
utl::info FLW 970 "east trim: $swaps buffers taken to a slower twin"
foreach line $short {
    utl::info FLW 971 "east trim: short of the hold target, hold/setup ps: $line"
}

if {![design_is_routed]} {
    utl::error FLW 972 "east trim: nets are left unrouted"
}
write_db $::env(RESULTS_DIR)/5_2_route.odb
