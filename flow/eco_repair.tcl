# ==============================================================================
# eco_repair.tcl         Timing repair of the ECO's cells on extracted wires
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN_ODB)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(ECO_PATCH)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

set spef $::env(RESULTS_DIR)/7_3_eco_repair.spef
set extract_args [expr {[info exists ::env(EXTRACT_ARGS)] ? $::env(EXTRACT_ARGS) : ""}]
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$extract_args
write_spef $spef
read_spef $spef
file delete $spef
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Release 1.0 stays as it is
# ------------------------------------------------------------------------------

# Repair may size the copied gates and the new registers, and buffer the
# nets that reach them. Every other cell and net is held by dont_touch, and
# every other cell is locked before repair, since dont_touch alone let repair
# shift two cells of release 1.0 by a site.
set new_cells [dict create]
foreach entry $eco_cells {
    dict set new_cells [lindex $entry 0] 1
}
foreach entry $eco_registers {
    dict set new_cells [lindex $entry 0] 1
}

set masters [dict create]
set held {}
set touched_here {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set masters $name [[$inst getMaster] getName]
    if {[dict exists $new_cells $name]} continue
    lappend held $inst
    if {![$inst isDoNotTouch]} {
        lappend touched_here $inst
    }
}
set free_nets [dict create]
dict for {name _} $new_cells {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set free_nets [$net getName] 1
        }
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $free_nets [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}
foreach inst $touched_here {
    $inst setDoNotTouch 1
}
foreach inst $held {
    if {[$inst isPlaced]} {
        $inst setPlacementStatus LOCKED
    }
}

# ------------------------------------------------------------------------------
# Repair and routing of what it changed
# ------------------------------------------------------------------------------

# The second setup pass takes up what the first left where it stopped on
# cost; the copied gates are few, so area is no concern here.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal

detailed_placement
check_placement -verbose

set rerouted [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set rerouted [$net getName] $net
    }
}
dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

foreach inst $held {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
foreach inst $touched_here {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
utl::info FLW 977 "ECO repair: [dict size $rerouted] nets to route again."

set route_args [list -output_drc $::env(REPORTS_DIR)/7_eco_repair_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
    repair_antennas
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/7_eco_repair_antennas.log
if {![design_is_routed]} {
    utl::error FLW 978 "ECO: nets are left unrouted after repair"
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(ECO_OUT_ODB)
