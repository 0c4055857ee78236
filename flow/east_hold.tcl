# ==============================================================================
# east_hold.tcl          Hold delay on the serializer outputs, after routing
# ==============================================================================

# The cw outputs must not change before 258 ps after the core_clk pin edge at
# the fast corner and must settle by 551 ps at the slow one. Every cell on
# the path takes more than twice as long at the slow corner, so the window is
# a few ps wide at the worst outputs, and repair with the flow's margins on
# both sides gives these paths up. Here each output is given delay stages on
# extracted wires, as many as its fast hold slack needs and its slow setup
# slack allows, and the touched nets are routed again.
set hold_target 2.0
set setup_floor 10.0
set cost_ratio  2.4
set delay_cell  BUFx2_ASAP7_75t_SL

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

# Where extraction refuses the layout (EXTRACT_ARGS can ask it to go on past
# shorts), the outputs stay as routed
set spef $::env(RESULTS_DIR)/5_2_east_hold.spef
set extract_args [expr {[info exists ::env(EXTRACT_ARGS)] ? $::env(EXTRACT_ARGS) : ""}]
if {[catch {extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$extract_args} message]} {
    utl::warn FLW 962 "extraction failed ($message): east outputs left as routed"
    return
}
write_spef $spef
read_spef $spef
file delete $spef

# The pin ahead of which a stage goes: the input of the port's driver
proc east_entry {port_name} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port_name] getNet] getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach input [[$iterm getInst] getITerms] {
            if {[$input isInputSignal]} { return $input }
        }
    }
    return ""
}

proc east_stage {entry} {
    set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
    set box  [[$entry getInst] getBBox]
    set name "[[$entry getInst] getName]/[[$entry getMTerm] getName]"
    insert_buffer -buffer_cell $::east_delay_cell -load_pins [get_pins $name] \
        -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
        -buffer_name east_hold -net_name east_hold
}
set ::east_delay_cell $delay_cell

set ports  [dict create]
set before [dict create]
foreach port [get_ports {cw_valid cw_data[*]}] {
    set name [get_full_name $port]
    dict set ports  $name $port
    dict set before $name [list [get_property $port slack_min] [get_property $port slack_max]]
}

# ------------------------------------------------------------------------------
# Gain and cost of one stage
# ------------------------------------------------------------------------------

# Measured on the output with the most setup slack among those that miss hold
set probe ""
set probe_setup -1e9
dict for {name slacks} $before {
    lassign $slacks hold setup
    if {$hold < $hold_target && $setup > $probe_setup} {
        set probe $name
        set probe_setup $setup
    }
}
if {$probe eq ""} {
    utl::info FLW 963 "east outputs meet hold"
    return
}
east_stage [east_entry $probe]
lassign [dict get $before $probe] hold setup
set gain [expr {max(1.0, [get_property [dict get $ports $probe] slack_min] - $hold)}]
set cost [expr {max(1.0, $setup - [get_property [dict get $ports $probe] slack_max])}]

# The probe's new net has no wire yet, so its setup cost reads low. A stage
# costs the slow corner about 2.4 times what it gives the fast one (the
# cells' ratio with the late and early derates), which bounds it from below.
set cost [expr {max($cost, $cost_ratio * $gain)}]
dict set before $probe [list [expr {$hold + $gain}] [expr {$setup - $cost}]]
utl::info FLW 964 [format "east hold stage: %.1f ps of hold, %.1f ps of setup" $gain $cost]

# ------------------------------------------------------------------------------
# Stages on every output that misses hold
# ------------------------------------------------------------------------------

set stages 1
set short  0
dict for {name slacks} $before {
    lassign $slacks hold setup
    if {$hold >= $hold_target} continue
    set wanted  [expr {int(ceil(($hold_target - $hold) / $gain))}]
    set allowed [expr {int(floor(($setup - $setup_floor) / $cost))}]
    if {$allowed < $wanted} { incr short }
    for {set i 0} {$i < min($wanted, $allowed)} {incr i} {
        east_stage [east_entry $name]
        incr stages
    }
}
utl::info FLW 965 "east outputs: $stages delay stages, $short outputs short of setup room for all they need"

# ------------------------------------------------------------------------------
# Route the touched nets again
# ------------------------------------------------------------------------------

global_route -start_incremental
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
