# ==============================================================================
# eco_apply.tcl          Functional patch on the routed release database
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(ECO_PATCH)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Net and pin lookup
# ------------------------------------------------------------------------------

proc eco_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

proc eco_pin {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        utl::error FLW 970 "ECO: instance $inst_name is not in the layout"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 971 "ECO: $inst_name has no pin $pin"
    }
    return $iterm
}

# Nets whose pins change lose their wires before routing
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ::touched [$net getName] 1
    }
}

# ------------------------------------------------------------------------------
# Rows freed of filler, unchanged cells locked
# ------------------------------------------------------------------------------

global_route -start_incremental

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        odb::dbInst_destroy $inst
    }
}

set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [$inst getPlacementStatus]
}

# ------------------------------------------------------------------------------
# New registers, as scan flops
# ------------------------------------------------------------------------------

# Their clock, scan enable and chain place are taken once they are placed
set stitched 0
foreach entry $eco_registers {
    lassign $entry name master_name peer_name
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
        utl::error FLW 972 "ECO: register $name of $master_name has no scan twin"
    }
    odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name
    incr stitched
}

# ------------------------------------------------------------------------------
# Copied gates and their connections
# ------------------------------------------------------------------------------

foreach entry $eco_cells {
    lassign $entry name master_name origin
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 973 "ECO: no master $master_name for $name"
    }
    odb::dbInst_create $block $master $name
}

foreach entry $eco_connections {
    lassign $entry inst_name pin net_name
    set net [eco_net $net_name]
    [eco_pin $inst_name $pin] connect $net
    touch $net
}

# ------------------------------------------------------------------------------
# Changed register inputs move to their new cones
# ------------------------------------------------------------------------------

set orphans {}
foreach entry $eco_rewired {
    lassign $entry inst_name pin net_name
    set iterm [eco_pin $inst_name $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        touch $old
        lappend orphans $old
    }
    set net [eco_net $net_name]
    $iterm connect $net
    touch $net
}

foreach name $eco_removed {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isInputSignal]} { lappend orphans $net }
    }
    odb::dbInst_destroy $inst
}

# ------------------------------------------------------------------------------
# Sweep of the gates that drive nothing any more
# ------------------------------------------------------------------------------

proc net_is_dead {net} {
    if {[llength [$net getBTerms]] > 0} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 0 }
    }
    return 1
}

set swept {}
while {[llength $orphans] > 0} {
    set net [lindex $orphans end]
    set orphans [lrange $orphans 0 end-1]
    if {[catch {$net getName}] || ![net_is_dead $net]} continue
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    }
    foreach inst $drivers {
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} continue
        set live 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![net_is_dead [$iterm getNet]]} {
                set live 1
            }
        }
        if {$live} continue
        set inputs {}
        foreach iterm [$inst getITerms] {
            set input_net [$iterm getNet]
            if {$input_net ne "NULL" && [$iterm isInputSignal] && ![$input_net isSpecial]} {
                lappend inputs $input_net
                touch $input_net
            }
        }
        lappend swept [$inst getName]
        odb::dbInst_destroy $inst
        lappend orphans {*}$inputs
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}

# ------------------------------------------------------------------------------
# Places for the new cells, next to what they connect to
# ------------------------------------------------------------------------------

proc pin_centre {inst} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || ![$other_inst isPlaced]} continue
            lassign [$other_inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} { return {} }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# A new register goes to the middle of the cells of release 1.0 that feed its
# cone, so that it sits with its logic and not halfway to its readers. The
# copied gates then settle between what they connect to.
set copied [dict create]
foreach entry $eco_cells {
    dict set copied [lindex $entry 0] 1
}

proc cone_sources {inst copied} {
    set sources {}
    set seen [dict create]
    set stack [list $inst]
    while {[llength $stack] > 0} {
        set current [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        foreach iterm [$current getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set source [$driver getInst]
            set name [$source getName]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            if {[dict exists $copied $name]} {
                lappend stack $source
            } elseif {[$source isPlaced]} {
                lappend sources $source
            }
        }
    }
    return $sources
}

foreach entry $eco_registers {
    set inst [$block findInst [lindex $entry 0]]
    set sources [cone_sources $inst $copied]
    if {[llength $sources] == 0} {
        set sources [list [$block findInst [lindex $entry 2]]]
    }
    set sum_x 0
    set sum_y 0
    foreach source $sources {
        lassign [$source getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    $inst setLocation [expr {$sum_x / [llength $sources]}] [expr {$sum_y / [llength $sources]}]
    $inst setPlacementStatus PLACED
}

set new_cells [lmap entry $eco_cells { lindex $entry 0 }]
for {set pass 0} {$pass < 8} {incr pass} {
    set waiting 0
    foreach name $new_cells {
        set inst [$block findInst $name]
        if {[$inst isPlaced]} continue
        set centre [pin_centre $inst]
        if {$centre eq {}} {
            incr waiting
            continue
        }
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
    }
    if {$waiting == 0} break
}

# A few rounds of moving each copied gate to the middle of its neighbours
for {set pass 0} {$pass < 4} {incr pass} {
    foreach name $new_cells {
        set inst [$block findInst $name]
        set centre [pin_centre $inst]
        if {$centre ne {}} {
            $inst setLocation {*}$centre
        }
    }
}
set new_cells [concat $new_cells [lmap entry $eco_registers { lindex $entry 0 }]]

foreach name [dict keys $start_cells] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Clock, scan enable and chain of the new registers
# ------------------------------------------------------------------------------

# Each new register takes the clock leaf and scan enable net of a nearby scan
# flop behind the same clock root as its peer in the new netlist, and goes
# ahead of that flop in its chain. No leaf or scan enable net takes more than
# two new loads.
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst getFirstInput] getNet]
    }
    return [$net getName]
}

set flops_by_root [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || ![dict exists $start_cells [$inst getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} continue
    dict lappend flops_by_root [clock_root $clock] $inst
}

set added_loads [dict create]
foreach entry $eco_registers {
    lassign $entry name master_name peer_name
    set inst [$block findInst $name]
    set root [clock_root [[[$block findInst $peer_name] findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    set ranked {}
    foreach flop [dict get $flops_by_root $root] {
        lassign [$flop getLocation] fx fy
        lappend ranked [list [expr {abs($fx - $x) + abs($fy - $y)}] $flop]
    }
    set neighbour ""
    foreach candidate [lsort -integer -index 0 $ranked] {
        set flop [lindex $candidate 1]
        set clock [[[$flop findITerm CLK] getNet] getName]
        set enable [[[$flop findITerm SE] getNet] getName]
        if {[dict exists $added_loads $clock] && [dict get $added_loads $clock] >= 2} continue
        if {[dict exists $added_loads $enable] && [dict get $added_loads $enable] >= 2} continue
        set neighbour $flop
        break
    }
    if {$neighbour eq ""} {
        utl::error FLW 979 "ECO: no scan flop behind $root takes $name"
    }
    foreach pin {CLK SE} {
        set net [[$neighbour findITerm $pin] getNet]
        [$inst findITerm $pin] connect $net
        dict incr added_loads [$net getName]
        touch $net
    }

    set neighbour_si [$neighbour findITerm SI]
    set chain_net [$neighbour_si getNet]
    $neighbour_si disconnect
    [$inst findITerm SI] connect $chain_net
    set output [[$inst findITerm QN] getNet]
    $neighbour_si connect $output
    touch $chain_net
    touch $output
}

foreach name $new_cells {
    [$block findInst $name] setPlacementStatus LOCKED
}
if {$::env(ECO_SPARES)} {
    source $::env(ECO_SPARE_SCRIPT)
}
foreach name $new_cells {
    [$block findInst $name] setPlacementStatus PLACED
}

foreach name [dict keys $start_cells] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus [dict get $start_cells $name]
    }
}

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------

set rerouted 0
dict for {name _} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
global_route -end_incremental

utl::info FLW 974 "ECO: [llength $eco_cells] cells copied, $stitched registers added, [llength $eco_rewired] inputs rewired, [llength $swept] cells swept, $rerouted nets to route."
set report [open $::env(ECO_REPORT) w]
puts $report "copied_cells [llength $eco_cells]"
puts $report "added_registers $stitched"
puts $report "rewired_inputs [llength $eco_rewired]"
puts $report "swept_cells [llength $swept]"
puts $report "nets_to_route $rerouted"
foreach name $swept { puts $report "swept $name" }
close $report

write_db $::env(ECO_OUT_ODB)
