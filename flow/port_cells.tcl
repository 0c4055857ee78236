# ==============================================================================
# port_cells.tcl         One cell at each port, placed at its pin
# ==============================================================================

# A timing model gives each port one pin capacitance, so a port that drives a
# long wire is modelled with the wire lumped, and the driving cell outside is
# then slower than with the RC net (Integration Notes, section 7.5). Every
# input here drives one buffer and every output is driven by one, placed at
# the nearest free site to its pin and kept there. Detailed placement
# legalizes them with the rest.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ::port_core [$block getCoreArea]

# The macros' row halo of the floorplan (config.mk), which this stage's
# settings no longer hold
set halo_x [expr {round(2.16 * $dbu)}]
set halo_y [expr {round(2.16 * $dbu)}]
set port_buffer BUFx2_ASAP7_75t_R

set ::port_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend ::port_macros [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                              [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}

# The place inside the core nearest the pin, stepped inward past any macro
# and its row halo
proc port_site {pin_x pin_y width height} {
    set core $::port_core
    set x [expr {max([$core xMin], min($pin_x, [$core xMax] - $width))}]
    set y [expr {max([$core yMin], min($pin_y, [$core yMax] - $height))}]
    set west  [expr {$pin_x <= [$core xMin]}]
    set east  [expr {$pin_x >= [$core xMax]}]
    set south [expr {$pin_y <= [$core yMin]}]
    foreach box $::port_macros {
        lassign $box x0 y0 x1 y1
        if {$x + $width <= $x0 || $x >= $x1 || $y + $height <= $y0 || $y >= $y1} continue
        if {$west}      { set x $x1 } \
        elseif {$east}  { set x [expr {$x0 - $width}] } \
        elseif {$south} { set y $y1 } \
        else            { set y [expr {$y0 - $height}] }
    }
    return [list $x $y]
}

proc port_pin_center {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_buffer {inst} {
    return [regexp {^(BUF|INV)x} [[$inst getMaster] getName]]
}

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# The clock pins drive the trunks' roots, which the tree step places
set skipped {core_clk cfg_clk adc_clk}
set moved   0
set added   0
set kept_cells {}
set kept_nets  {}
set unmatched  {}

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net  [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name in $skipped} continue
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} continue
    lassign [port_pin_center $bterm] pin_x pin_y

    set cell ""
    if {[$bterm getIoType] eq "INPUT"} {
        if {[llength $iterms] == 1 && [is_buffer [[lindex $iterms 0] getInst]]} {
            set cell [[lindex $iterms 0] getInst]
        } else {
            set loads {}
            foreach iterm $iterms {
                lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
            set safe [regsub -all {[][]} $name _]
            insert_buffer -buffer_cell $port_buffer -load_pins [get_pins $loads] \
                -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
                -buffer_name ${safe}_port -net_name ${safe}_port
            set cell [[lindex [[[$block findBTerm $name] getNet] getITerms] 0] getInst]
            incr added
        }
    } else {
        foreach iterm $iterms {
            if {[$iterm isOutputSignal]} { set cell [$iterm getInst] }
        }
        if {$cell eq "" || [llength $iterms] != 1 || ![is_buffer $cell]} {
            lappend unmatched $name
            continue
        }
    }

    set master [$cell getMaster]
    lassign [port_site $pin_x $pin_y [$master getWidth] [$master getHeight]] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr moved

    # The east outputs' drivers are taken to SLVT after routing
    if {![string match cw_* $name]} { lappend kept_cells [$cell getName] }
    lappend kept_nets [$net getName]
}

if {[llength $kept_cells] > 0} { set_dont_touch [get_cells $kept_cells] }
if {[llength $kept_nets] > 0}  { set_dont_touch [get_nets $kept_nets] }

utl::info FLW 971 "port cells: $moved placed at their pins, $added of them new buffers"
foreach name $unmatched {
    utl::warn FLW 972 "port $name: not a single buffer at the port, left in place"
}
