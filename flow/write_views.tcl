# ==============================================================================
# write_views.tcl        Hand-off views of the routed block
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# The abstract obstructs M1 to M7 over the whole die. M8 and M9 carry only the
# supply straps, so they stay open to the top and the straps become pins.
if {[info exists ::env(VIEWS_LEF)]} {
    set routing_layers {M1 M2 M3 M4 M5 M6 M7}
    set strap_layers   {M8 M9}

    set raw $::env(VIEWS_LEF).raw
    write_abstract_lef -bloat_occupied_layers $raw
    set in [open $raw]
    set lines [split [read $in] "\n"]
    close $in
    file delete $raw

    # Supply pins from the straps
    set supply_pins {}
    foreach {name use} {VDD POWER VSS GROUND} {
        lappend supply_pins "  PIN $name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"
        foreach layer $strap_layers {
            lappend supply_pins "      LAYER $layer ;"
            foreach swire [[$block findNet $name] getSWires] {
                foreach wire [$swire getWires] {
                    if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} continue
                    lappend supply_pins [format "        RECT  %g %g %g %g ;" \
                        [ord::dbu_to_microns [$wire xMin]] [ord::dbu_to_microns [$wire yMin]] \
                        [ord::dbu_to_microns [$wire xMax]] [ord::dbu_to_microns [$wire yMax]]]
                }
            }
        }
        lappend supply_pins "    END" "  END $name"
    }

    set out [open $::env(VIEWS_LEF) w]
    set skip   ""
    set in_obs 0
    set keep   1
    foreach line $lines {
        if {$skip ne ""} {
            if {[string trim $line] eq "END $skip"} { set skip "" }
            continue
        }
        if {[regexp {^\s*PIN (VDD|VSS)\s*$} $line -> skip]} {
            if {$skip eq "VDD"} { puts $out [join $supply_pins "\n"] }
            continue
        }
        if {[string trim $line] eq "OBS"} {
            set in_obs 1
        } elseif {$in_obs && [string trim $line] eq "END"} {
            set in_obs 0
            set keep   1
        } elseif {$in_obs && [regexp {^\s*LAYER (\S+)} $line -> layer]} {
            set keep [expr {$layer in $routing_layers}]
        }
        if {$in_obs && !$keep} continue
        puts $out $line
    }
    close $out
}

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

# The plain netlist leaves out fill and tap cells, the one with supply pins
# keeps every cell of the layout
if {[info exists ::env(VIEWS_NETLIST)]} {
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} { lappend physical [$master getName] }
        }
    }
    write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)
}

if {[info exists ::env(VIEWS_NETLIST_PG)]} {
    write_verilog -include_pwr_gnd $::env(VIEWS_NETLIST_PG)
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The kit has one set of extraction rules, so every corner gets the same
# extraction
if {[info exists ::env(VIEWS_SPEF_OUT)]} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(VIEWS_SPEF_OUT)
}

# ------------------------------------------------------------------------------
# Timing model and constraints
# ------------------------------------------------------------------------------

if {![info exists ::env(VIEWS_SDC)]} {
    exit 0
}

foreach corner $::env(CORNERS) spef $::env(VIEWS_SPEF) {
    read_spef -corner $corner $spef
}

# The port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(VIEWS_LIBERTY)]} {
    # A model makes only the first port of a clock a clock pin, and hangs the
    # arcs of the other ports on it. The shift clock enters on all three clock
    # ports, so each further port gets a clock of its own with the same edges.
    foreach clock [all_clocks] {
        set sources [get_property $clock sources]
        foreach port [lrange $sources 1 end] {
            create_clock -name [get_name $clock]_[get_name $port] -period [get_property $clock period] \
                -waveform [lmap edge [$clock waveform] { sta::time_sta_ui $edge }] $port
        }
    }
    set_propagated_clock [all_clocks]

    set library [file rootname [file tail $::env(VIEWS_LIBERTY)]]
    write_timing_model -library_name $library -cell_name $::env(DESIGN_NAME) $::env(VIEWS_LIBERTY)
}

if {[info exists ::env(VIEWS_SDC_OUT)]} {
    write_sdc -no_timestamp $::env(VIEWS_SDC_OUT)
}
