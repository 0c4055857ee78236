# ==============================================================================
# port_eco.tcl           Port cells moved to their pins after routing
# ==============================================================================

# Placement's repair put each port's cell at the nearest free site to its
# pin, stepping inward past any macro in the way. For a pin beside a macro's
# row halo, but not beside the macro, that leaves the cell far inside
# (rx_valid and ser_status[15] in release 4.0), and a clock pin's first
# delay stage goes where the tree's root was built. This stage moves each
# such cell to its pin on the routed database, legalizes it with every other
# cell locked, and routes its nets again.
read_db $::env(RESULTS_DIR)/5_2_route.odb
source $::env(PLATFORM_DIR)/fastroute.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ::core [$block getCoreArea]

# The row halo of the floorplan (config.mk), the root inset of the clock
# trunk (clock_trunk.tcl), and the gain in um below which a cell stays
# (PORT_ECO_GAIN, 5 um unless the variant sets it). The gain runs from the
# cell's corner to the target inside the core, while make port-cells holds
# the cell's center to 5 um beyond the nearest free site from the pin, so a
# cell that gains a little less than 5 um can still fail that check.
set ::halo     [expr {round(2.16 * $dbu)}]
set root_inset [expr {round(6.0 * $dbu)}]
set least_gain [expr {round(5.0 * $dbu)}]
set move_gain  $least_gain
if {[info exists ::env(PORT_ECO_GAIN)] && $::env(PORT_ECO_GAIN) ne ""} {
    set move_gain [expr {round($::env(PORT_ECO_GAIN) * $dbu)}]
}

# A cell whose pin has a free site beside it must lie within 5 um of the pin,
# as make port-cells holds, even where the move gains less than that
set free_site  [expr {round(2.0 * $dbu)}]
set clocks     {core_clk cfg_clk adc_clk}

set ::macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend ::macros [list [expr {[$box xMin] - $::halo}] [expr {[$box yMin] - $::halo}] \
                           [expr {[$box xMax] + $::halo}] [expr {[$box yMax] + $::halo}]]
}

# ------------------------------------------------------------------------------
# Target of each port's cell
# ------------------------------------------------------------------------------

# The nearest place inside the core. A halo alone is passed along the edge,
# where that lands clear of every halo, and a macro inward.
proc overlaps {x y width height} {
    foreach box $::macros {
        lassign $box x0 y0 x1 y1
        if {$x + $width > $x0 && $x < $x1 && $y + $height > $y0 && $y < $y1} { return 1 }
    }
    return 0
}

proc port_target {pin_x pin_y width height inset} {
    set core $::core
    set halo $::halo
    set west  [expr {$pin_x <= [$core xMin]}]
    set east  [expr {$pin_x >= [$core xMax]}]
    set south [expr {$pin_y <= [$core yMin]}]
    set x [expr {max([$core xMin], min($pin_x, [$core xMax] - $width))}]
    set y [expr {max([$core yMin], min($pin_y, [$core yMax] - $height))}]
    if {$west}      { set x [expr {$x + $inset}] } \
    elseif {$east}  { set x [expr {$x - $inset}] } \
    elseif {$south} { set y [expr {$y + $inset}] } \
    else            { set y [expr {$y - $inset}] }

    set along_x $x
    set along_y $y
    foreach box $::macros {
        lassign $box x0 y0 x1 y1
        if {![overlaps $along_x $along_y $width $height]} break
        if {$along_x + $width <= $x0 || $along_x >= $x1 || $along_y + $height <= $y0 || $along_y >= $y1} continue
        if {$west || $east} {
            if {$pin_y < $y0 + $halo} { set along_y [expr {$y0 - $height}] }
            if {$pin_y > $y1 - $halo} { set along_y $y1 }
        } else {
            if {$pin_x < $x0 + $halo} { set along_x [expr {$x0 - $width}] }
            if {$pin_x > $x1 - $halo} { set along_x $x1 }
        }
    }
    if {![overlaps $along_x $along_y $width $height]} { return [list $along_x $along_y] }

    foreach box $::macros {
        lassign $box x0 y0 x1 y1
        if {$x + $width <= $x0 || $x >= $x1 || $y + $height <= $y0 || $y >= $y1} continue
        if {$west}      { set x $x1 } \
        elseif {$east}  { set x [expr {$x0 - $width}] } \
        elseif {$south} { set y $y1 } \
        else            { set y [expr {$y0 - $height}] }
    }
    return [list $x $y]
}

proc distance {x0 y0 x1 y1} {
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

set moves {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net  [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        if {[llength $iterms] > 1} {
            utl::warn FLW 991 "port $name drives [llength $iterms] cells, left as routed"
        }
        continue
    }
    set cell   [[lindex $iterms 0] getInst]
    set master [$cell getMaster]
    if {[$master isBlock]} continue

    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set inset [expr {$name in $clocks ? $root_inset : 0}]
    lassign [port_target $pin_x $pin_y [$master getWidth] [$master getHeight] $inset] x y
    lassign [$cell getLocation] cell_x cell_y

    set now  [distance $pin_x $pin_y $cell_x $cell_y]
    set then [distance $pin_x $pin_y $x $y]
    set near [expr {$then < $free_site && $now > $least_gain}]
    if {$now - $then < $move_gain && !$near} continue
    lappend moves [list $cell $x $y]
    utl::info FLW 992 [format "port %s: %s from %.2f to %.2f um of its pin" $name [$cell getName] \
        [expr {double($now) / $dbu}] [expr {double($then) / $dbu}]]
}

# ------------------------------------------------------------------------------
# Moves and legalization
# ------------------------------------------------------------------------------

global_route -start_incremental

set moved  {}
set status [dict create]
foreach inst [$block getInsts] {
    dict set status [$inst getName] [$inst getPlacementStatus]
}
foreach move $moves {
    lassign $move cell x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    lappend moved $cell
}
foreach inst [$block getInsts] {
    if {$inst in $moved || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst [$block getInsts] {
    if {$inst in $moved} continue
    $inst setPlacementStatus [dict get $status [$inst getName]]
}

# ------------------------------------------------------------------------------
# Routing of the moved cells' nets
# ------------------------------------------------------------------------------

set nets {}
foreach cell $moved {
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $net in $nets} continue
        lappend nets $net
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_port_eco_drc.rpt -verbose 1

if {![design_is_routed]} {
    utl::error FLW 993 "port ECO: nets are left unrouted"
}
utl::info FLW 994 "port ECO: [llength $moved] cells moved, [llength $nets] nets routed again"
write_db $::env(RESULTS_DIR)/5_2_route.odb
