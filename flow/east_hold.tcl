# ==============================================================================
# east_hold.tcl          Hold delay on the serializer outputs, after routing
# ==============================================================================

# The cw outputs must not change before 258 ps after the core_clk pin edge at
# the fast corner and must settle by 551 ps at the slow one. The whole path,
# clock tree included, takes about twice as long at the slow corner, so the
# window is a few ps wide at the worst outputs, and repair with the flow's
# margins on both sides gives these paths up.
#
# Two steps are taken here on extracted wires. First, every buffer and
# inverter between the port register and the pin, and the register itself,
# goes to its SLVT twin, which is slower at the slow corner by a smaller
# factor than the RVT and LVT cells that hold repair chose (about 1.9
# against 2.4). Then each output gets SLVT delay stages, as many as its fast
# hold slack needs and its slow setup slack allows, and the touched nets are
# routed again. The twins share their footprints, so the first step leaves
# the routing as it is. A second pass on the routed stages corrects the
# count by one stage where an output ended outside its targets.
set hold_target $::env(EAST_HOLD_TARGET)
set setup_floor $::env(EAST_SETUP_FLOOR)
set cost_ratio  2.1
set delay_cell  [expr {[info exists ::env(EAST_HOLD_CELL)] ? $::env(EAST_HOLD_CELL) : "BUFx2_ASAP7_75t_SL"}]
set scan_cell   BUFx2_ASAP7_75t_R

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

# ------------------------------------------------------------------------------
# SLVT twins on the output paths
# ------------------------------------------------------------------------------

# From the pin back to the register, through buffers and inverters. The
# register and the inverter behind it also feed the register's own enable
# mux, whose hold is far from binding.
proc east_chain {port_name} {
    set chain {}
    set net [[[ord::get_db_block] findBTerm $port_name] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} break

        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            lappend chain $inst
            break
        }
        if {![regexp {^(BUF|INV)x} $master]} break
        lappend chain $inst

        set net "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    return $chain
}

set swapped 0
foreach port [get_ports {cw_valid cw_data[*]}] {
    foreach inst [east_chain [get_full_name $port]] {
        set name [[$inst getMaster] getName]
        if {![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} twin]} continue
        replace_cell [get_cells [$inst getName]] $twin
        incr swapped
    }
}
utl::info FLW 966 "east outputs: $swapped cells on the output paths taken to SLVT"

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

# The probe's new net has no wire yet, so its setup cost reads low. An SLVT
# stage costs the slow corner about 2.1 times what it gives the fast one (the
# cells' ratio of 1.9 with the late and early derates), which bounds it from
# below.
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

# ------------------------------------------------------------------------------
# Second pass on extracted wires
# ------------------------------------------------------------------------------

# The stages were costed before their wires existed. Measured again, an
# output that misses the setup floor gives back a stage where its hold
# slack allows, and one that misses the hold target takes one more stage
# where setup allows.
if {[catch {extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$extract_args} message]} {
    utl::warn FLW 967 "extraction failed ($message): no second pass on the east outputs"
    return
}
write_spef $spef
read_spef $spef
file delete $spef

# Where both sides of an output miss, the stage count that leaves the
# larger of the two smaller margins wins.
set removed {}
set added   {}
foreach port [get_ports {cw_valid cw_data[*]}] {
    set name  [get_full_name $port]
    set hold  [get_property $port slack_min]
    set setup [get_property $port slack_max]
    if {$setup < $setup_floor && $hold - $gain > $setup} {
        foreach inst [east_chain $name] {
            if {[string match east_hold* [$inst getName]]} {
                lappend removed [$inst getName]
                break
            }
        }
    } elseif {$hold < $hold_target && $setup - $cost > $hold} {
        lappend added $name
    }
}
utl::info FLW 968 "east outputs, second pass: [llength $removed] stages removed, [llength $added] added"

# A port register also launches the scan hop to the next register of its
# chain. That hop's hold was repaired for the slower register, and the SLVT
# twin can take it below the target, so a delay stage goes ahead of each
# scan input that now misses.
set scan_inputs {}
foreach pin [get_pins -hierarchical */SI] {
    if {[get_property $pin slack_min] < $hold_target} {
        lappend scan_inputs [get_full_name $pin]
    }
}
utl::info FLW 969 "scan inputs: [llength $scan_inputs] delay stages after the SLVT swap"

global_route -start_incremental
foreach name $added {
    east_stage [east_entry $name]
}
foreach name $scan_inputs {
    set pin  [get_pins $name]
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    set box  [$inst getBBox]
    insert_buffer -buffer_cell $scan_cell -load_pins $pin \
        -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
        -buffer_name scan_hold -net_name scan_hold
}
# An empty list would take every buffer out, the clock tree too
if {[llength $removed] > 0} {
    remove_buffers {*}$removed
}

# A routed net can take a detour that the placement estimate did not see, so
# slew and capacitance are repaired once more on the extracted wires
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
