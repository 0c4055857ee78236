# ==============================================================================
# flow_checks.tcl        Gate on constraints, macros and supplies
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)

set block    [ord::get_db_block]
set failures {}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Unmatched names in the SDC are warnings of the timer: the make recipe reads
# them from this log
with_output_to_variable setup_report { check_setup -verbose }
puts $setup_report
foreach {pattern what} {
    {(\d+) unconstrained endpoints?}                  "unconstrained endpoints"
    {(\d+) input ports? missing set_input_delay}       "inputs without a delay"
    {(\d+) output ports? missing set_output_delay}     "outputs without a delay"
    {(\d+) register/latch pins? with no clock}         "register clock pins without a clock"
    {(\d+) unclocked register/latch pins?}             "unclocked register pins"
} {
    if {[regexp $pattern $setup_report -> count]} {
        lappend failures "$count $what"
    }
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

foreach inst $macros {
    set name   [$inst getName]
    set box    [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
        lappend failures "$name is turned $orient, only R0 and MY keep its pins facing a channel"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name lies outside the core"
    }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
            if {$open_supplies <= 10} { puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
}
if {$open_supplies > 0} {
    lappend failures "$open_supplies supply pins are not connected"
}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
        lappend failures "supply $net_name has no block pin"
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

foreach failure $failures {
    puts "FLOW CHECK FAILED: $failure"
}
if {[llength $failures] > 0} {
    exit 1
}
puts "FLOW CHECK PASSED: constraints, [llength $macros] macros and supplies"
