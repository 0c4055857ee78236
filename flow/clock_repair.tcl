# ==============================================================================
# clock_repair.tcl       Branch balance and timing repair after the tree
# ==============================================================================

source [file join [file dirname [info script]] clock_balance.tcl]

# ------------------------------------------------------------------------------
# Constraints against the built tree
# ------------------------------------------------------------------------------

# Port budgets count from the mean arrival of the built tree, so the SDC is
# read again now that the tree stands
set ::clock_tree_built 1
read_sdc $::env(CLOSING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency -digits 1

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------

# Under case analysis scan_en is a constant, whose slew no repair looks at,
# while sign-off holds its pins to the slew limit in both modes. Its long
# nets are routed mostly on M2 and M3, which are more resistive than the
# platform's average signal wire, so the repair estimates them on M2.
unset_case_analysis [get_ports scan_en]
set_wire_rc -signal -layer M2
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
source $::env(PLATFORM_DIR)/setRC.tcl
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Reset inputs in shift mode
# ------------------------------------------------------------------------------

# Shift mode times the reset pins against scan_clk with hold, which the
# functional constraints leave out, and the cfg_clk and adc_clk synchronizers
# sit up to 40 ps after the mean arrival that the pins' budget counts from.
# Four delay stages ahead of the synchronizers cover it, far inside the
# functional bound of one core period. They are kept from repair, whose
# setup moves would take them out again. A layout that sets
# SKIP_HOLD_STAGES leaves these paths, and the crossings below, to the
# flow's hold repair in shift mode.
set block  [ord::get_db_block]
set hand_stages [expr {![info exists ::env(SKIP_HOLD_STAGES)]}]
set delays {}
foreach port [expr {$hand_stages ? {rst_core_n rst_cfg_n rst_adc_n} : {}}] {
    for {set stage 0} {$stage < 4} {incr stage} {
        set loads {}
        foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        set box [[[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst] getBBox]
        lappend delays [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $loads] \
            -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
            -buffer_name ${port}_hold -net_name ${port}_hold]
    }
}
if {[llength $delays] > 0} { set_dont_touch $delays }

# Ports that a layout names in SHIFT_HOLD_PORTS get one delay stage each in
# the same way. In release 2.0 the ser_status registers sit on the ungated
# branch, which ends about 15 ps after the core_clk mean, and their shift-mode
# hold at FF came to 1.5 ps.
set shift_delays {}
if {[info exists ::env(SHIFT_HOLD_PORTS)]} {
    foreach port [get_ports $::env(SHIFT_HOLD_PORTS)] {
        set net   [[$block findBTerm [get_full_name $port]] getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        set box [[[lindex [$net getITerms] 0] getInst] getBBox]
        set name [regsub -all {[][]} [get_full_name $port] _]
        lappend shift_delays [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $loads] \
            -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
            -buffer_name ${name}_hold -net_name ${name}_hold]
    }
    set_dont_touch $shift_delays
}

# The FIFO's synchronizers into core_clk take their inputs from the ungated
# adc_clk flops, whose branch ends up to 30 ps ahead of core_clk's latest
# flops. Shift mode times these crossings with hold, so each synchronizer
# input gets one delay stage, far inside the crossing bound of one core
# period.
set crossing_delays {}
foreach sync [expr {$hand_stages ? {u_sync_to_read u_sync_drops} : {}}] {
    foreach inst [$block getInsts] {
        if {![string match "u_sample_fifo/$sync/stage_1*" [$inst getName]]} continue
        set box [$inst getBBox]
        lappend crossing_delays [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R \
            -load_pins [get_pins "[$inst getName]/D"] \
            -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
            -buffer_name ${sync}_hold -net_name ${sync}_hold]
    }
}
if {[llength $crossing_delays] > 0} { set_dont_touch $crossing_delays }

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Placement's repair can take an input's buffer out where the port budget is
# tight (sym_strobe at 1.2288 GHz), and sign-off wants a buffer at every port
# that switches. With KEEP_PORT_BUFFERS set, each data input whose net
# reaches logic directly gets a buffer back, kept from repair.
if {[info exists ::env(KEEP_PORT_BUFFERS)]} {
    set port_buffers {}
    foreach port [get_ports -filter "direction == input"] {
        set name [get_full_name $port]
        if {$name in {core_clk cfg_clk adc_clk scan_en}} continue
        set net [[$block findBTerm $name] getNet]
        if {$net eq "NULL"} continue
        set loads {}
        set direct 0
        foreach iterm [$net getITerms] {
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set direct 1 }
        }
        if {!$direct} continue
        set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
        set safe [regsub -all {[][]} $name _]
        lappend port_buffers [insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [get_pins $loads] \
            -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
            -buffer_name ${safe}_port -net_name ${safe}_port]
        utl::info FLW 946 "input $name: buffer put back ahead of [llength $loads] loads"
    }
    if {[llength $port_buffers] > 0} { set_dont_touch $port_buffers }
}

# ------------------------------------------------------------------------------
# Setup and hold repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing_helper
detailed_placement

estimate_parasitics -placement
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
