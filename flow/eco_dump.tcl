# ==============================================================================
# eco_dump.tcl           Connectivity of a netlist or layout for the ECO
# ==============================================================================

# A Verilog netlist is linked against the LEFs alone, a layout is read as it
# stands. One line is written for each instance (I), connected pin (C) and
# port (B); supply pins are left out.
if {[info exists ::env(DUMP_VERILOG)]} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
    read_verilog $::env(DUMP_VERILOG)
    link_design $::env(DESIGN_NAME)
} else {
    read_db $::env(DUMP_ODB)
}

set block [ord::get_db_block]
set out   [open $::env(DUMP_OUT) w]

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set x 0
    set y 0
    if {[$inst isPlaced]} {
        lassign [$inst getLocation] x y
    }
    puts $out "I [$inst getName] [$master getName] $x $y [$inst getPlacementStatus]"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set mterm [$iterm getMTerm]
        puts $out "C [$inst getName] [$mterm getName] [$mterm getIoType] [$net getName]"
    }
}

foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    puts $out "B [$bterm getName] [$bterm getIoType] [$net getName]"
}

close $out
