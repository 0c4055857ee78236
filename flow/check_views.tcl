# ==============================================================================
# check_views.tcl        Hand-off views read back by the router
# ==============================================================================

set folder   $::env(VIEWS_CHECK)
set parts    $::env(VIEWS_CHECK_PARTS)
set files    $::env(VIEWS_FILES)
set clocks   $::env(VIEWS_CLOCKS)
set design   $::env(DESIGN_NAME)
set failures {}

# Runs one read with its messages caught. An error of the command or an
# error message fails the check; the messages go back for counting.
proc logged {what script} {
    utl::redirectStringBegin
    set failed [catch {uplevel 1 $script} message]
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    if {$failed} {
        lappend ::failures "$what: $message"
    }
    foreach line [split $log "\n"] {
        if {[regexp {^\[ERROR} $line]} {
            lappend ::failures "$what: $line"
        }
    }
    return $log
}

# Ports of a view against those of the routed block, as dicts of name and
# direction; a view with supply pins lists them too
proc compare_ports {what found {supplies 0}} {
    set wanted $::ports
    if {$supplies} {
        set wanted [dict merge $wanted $::supply_ports]
    }
    set missing {}
    set turned  {}
    dict for {name direction} $wanted {
        if {![dict exists $found $name]} {
            lappend missing $name
        } elseif {[dict get $found $name] ne $direction} {
            lappend turned "$name ([dict get $found $name], not $direction)"
        }
    }
    set extra {}
    foreach name [dict keys $found] {
        if {![dict exists $wanted $name]} {
            lappend extra $name
        }
    }
    foreach {list text} [list $missing "lacks" $extra "has extra" $turned "has wrong directions on"] {
        if {[llength $list] > 0} {
            lappend ::failures "$what $text [llength $list] ports: [lrange $list 0 4]"
        }
    }
}

proc direction {word} {
    string map {bidirectional inout} [string tolower $word]
}

proc view_file {name} {
    set path [file join $::folder $name]
    if {![file exists $path] || [file size $path] == 0} {
        lappend ::failures "$name is missing or empty"
        return ""
    }
    return $path
}

proc report {text} {
    puts "VIEWS CHECK: $text"
}

# ------------------------------------------------------------------------------
# Routed block
# ------------------------------------------------------------------------------

read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

set ports        {}
set supply_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supply_ports [$bterm getName] [direction [$bterm getIoType]]
    } else {
        dict set ports [$bterm getName] [direction [$bterm getIoType]]
    }
}

set die        [$block getDieArea]
set die_width  [$die dx]
set die_height [$die dy]

set instances [llength [$block getInsts]]
set physical  0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
        incr physical
    }
}
report "routed block: [dict size $ports] signal ports, [dict size $supply_ports] supply ports,\
        $instances instances ($physical fill and tap cells)"

ord::clear
read_lef $::env(TECH_LEF)

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

set routing_layers {M1 M2 M3 M4 M5 M6 M7}
set strap_layers   {M8 M9}

if {"abstract" in $parts || "netlist_pg" in $parts} {
    set lef [view_file $design.lef]
    if {$lef ne ""} {
        logged $design.lef { read_lef $lef }
    }
}

if {"abstract" in $parts && $lef ne ""} {
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        lappend failures "$design.lef has no macro $design"
    } else {
        if {[$master getWidth] != $die_width || [$master getHeight] != $die_height} {
            lappend failures "$design.lef: macro is [ord::dbu_to_microns [$master getWidth]] x\
                [ord::dbu_to_microns [$master getHeight]] um, the die [ord::dbu_to_microns $die_width] x\
                [ord::dbu_to_microns $die_height] um"
        }

        # Signal pins on the die edge, supply pins on the straps
        set found    {}
        set inside   {}
        set supplies {}
        foreach mterm [$master getMTerms] {
            set name [$mterm getName]
            if {[$mterm getSigType] in {POWER GROUND}} {
                dict set supplies $name [direction [$mterm getIoType]]
                set layers {}
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] {
                        lappend layers [[$box getTechLayer] getName]
                    }
                }
                foreach layer $strap_layers {
                    if {$layer ni $layers} {
                        lappend failures "$design.lef: supply pin $name has no shape on $layer"
                    }
                }
                continue
            }
            dict set found $name [direction [$mterm getIoType]]
            set on_edge 0
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box xMin] == 0 || [$box yMin] == 0 ||
                        [$box xMax] == $die_width || [$box yMax] == $die_height} {
                        set on_edge 1
                    }
                }
            }
            if {!$on_edge} {
                lappend inside $name
            }
        }
        if {[llength $inside] > 0} {
            lappend failures "$design.lef: [llength $inside] pins off the die edge: [lrange $inside 0 4]"
        }
        if {[lsort [dict keys $supplies]] ne [lsort [dict keys $supply_ports]]} {
            lappend failures "$design.lef: supply pins [dict keys $supplies], the block has [dict keys $supply_ports]"
        }
        compare_ports $design.lef $found

        set obstructed {}
        foreach box [$master getObstructions] {
            lappend obstructed [[$box getTechLayer] getName]
        }
        set obstructed [lsort -unique $obstructed]
        if {$obstructed ne [lsort $routing_layers]} {
            lappend failures "$design.lef: obstructions on {$obstructed}, wanted on {$routing_layers}"
        }
        report "$design.lef: [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um,\
                [dict size $found] signal pins, [llength $inside] off the edge,\
                supply pins [dict keys $supplies] on $strap_layers, obstructions on $obstructed"
    }
}

# ------------------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------------------

if {"models" in $parts} {
    foreach name [lsearch -all -inline -glob $files *.lib] {
        set path [view_file $name]
        if {$path eq ""} continue
        logged $name { read_liberty $path }
        set library [file rootname $name]
        set cell [get_lib_cells -quiet $library/$design]
        if {[llength $cell] != 1} {
            lappend failures "$name has no cell $design in library $library"
            continue
        }

        set found {}
        foreach pin [get_lib_pins -quiet $library/$design/*] {
            dict set found [get_name $pin] [direction [get_property $pin direction]]
        }
        compare_ports $name $found

        foreach clock $clocks {
            set pin [get_lib_pins -quiet $library/$design/$clock]
            if {[llength $pin] != 1 || ![get_property $pin is_clock]} {
                lappend failures "$name has no clock pin $clock"
            }
        }

        set roles {}
        foreach arcs [$cell timing_arc_sets] {
            dict incr roles [$arcs role]
        }
        set counts {}
        foreach role {setup hold {Reg Clk to Q}} {
            if {![dict exists $roles $role]} {
                lappend failures "$name has no $role arcs"
                dict set roles $role 0
            }
            lappend counts "[dict get $roles $role] $role"
        }
        report "$name: [dict size $found] pins, clocks $clocks, arcs [join $counts {, }]"
    }
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

set netlist ""
if {"netlist" in $parts} {
    set netlist    $design.v
    set supplies   0
    set expected   [expr {$instances - $physical}]
} elseif {"netlist_pg" in $parts} {
    set netlist    ${design}_pg.v
    set supplies   1
    set expected   $instances
}

if {$netlist ne ""} {
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    foreach lib $::env(SLOW_LIB_FILES) {
        read_liberty $lib
    }

    set path [view_file $netlist]
    set linked 0
    if {$path ne ""} {
        logged $netlist { read_verilog $path }
        logged $netlist { link_design $design }
        set linked [expr {[ord::get_db_block] ne "NULL"}]
    }
    if {$linked} {
        set block [ord::get_db_block]
        set count [llength [$block getInsts]]
        if {$count != $expected} {
            lappend failures "$netlist has $count instances, the routed block $expected"
        }
        set found {}
        foreach bterm [$block getBTerms] {
            dict set found [$bterm getName] [direction [$bterm getIoType]]
        }
        compare_ports $netlist $found $supplies

        # The abstract's pins against the netlist's ports
        set master [[ord::get_db] findMaster $design]
        if {$master ne "NULL"} {
            set lef_pins {}
            foreach mterm [$master getMTerms] {
                if {$supplies || [$mterm getSigType] ni {POWER GROUND}} {
                    dict set lef_pins [$mterm getName] [direction [$mterm getIoType]]
                }
            }
            if {[lsort -stride 2 -index 0 $lef_pins] ne [lsort -stride 2 -index 0 $found]} {
                lappend failures "$netlist: ports differ from the pins of $design.lef"
            }
        }
        report "$netlist: linked, $count instances (routed block $expected), [dict size $found] ports"
    } else {
        lappend failures "$netlist does not link"
    }
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

if {"parasitics" in $parts && $netlist ne "" && $linked} {
    foreach name [lsearch -all -inline -glob $files *.spef] {
        set path [view_file $name]
        if {$path eq ""} continue
        set warnings [regexp -all -inline -line {^\[WARNING.*$} [logged $name { read_spef $path }]]
        set unmatched [llength $warnings]
        if {$unmatched > 0} {
            lappend failures "$name: $unmatched warnings on reading, first [lindex $warnings 0]"
        }
        # Drivers of nets without loads, such as unused adder outputs, have no
        # wire and so no parasitics
        set annotation [logged "$name annotation" { report_parasitic_annotation -report_unannotated }]
        if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found \d+ partially} $annotation -> listed pins]} {
            lappend failures "$name: annotation report not understood"
            continue
        }
        set unannotated {}
        foreach name_of_pin [split [string trim $pins] "\n"] {
            set pin [get_pins -quiet [string trim $name_of_pin]]
            if {[llength $pin] != 1} {
                lappend failures "$name: annotation report names an unknown pin [string trim $name_of_pin]"
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net] != 1 || $net eq "NULL"} continue
            set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                              [get_ports -quiet -of_objects $net -filter "direction == output"]]
            if {[llength $loads] > 0} {
                lappend unannotated [get_full_name $pin]
            }
        }
        if {[llength $unannotated] > 0} {
            lappend failures "$name: [llength $unannotated] loaded nets without parasitics: [lrange $unannotated 0 4]"
        }
        report "$name: $unmatched warnings, [llength $unannotated] loaded nets without parasitics\
                ([expr {$listed - [llength $unannotated]}] drivers without loads)"
    }
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

if {"constraints" in $parts && $netlist ne "" && $linked} {
    foreach name [lsearch -all -inline -glob $files *.sdc] {
        set path [view_file $name]
        if {$path eq ""} continue
        set mode [lindex [split [file rootname $name] _] end]
        set warnings [regexp -all -inline -line {^\[WARNING.*$} [logged $name { read_sdc -mode $mode $path }]]
        set unmatched [llength $warnings]
        if {$unmatched > 0} {
            lappend failures "$name: $unmatched warnings on reading, first [lindex $warnings 0]"
        }
        report "$name: mode $mode, $unmatched warnings"
    }
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

foreach failure $failures {
    puts "VIEWS CHECK FAILED: $failure"
}
if {[llength $failures] > 0} {
    exit 1
}
puts "VIEWS CHECK PASSED: $parts ($folder)"
