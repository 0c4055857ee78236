# ==============================================================================
# check_floorplan.tcl    Floorplan and placed design against layout targets
# ==============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set failures {}

proc fail {message} {
    lappend ::failures $message
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc verdict {summary} {
    foreach failure $::failures {
        puts "FLOORPLAN CHECK FAILED: $failure"
    }
    if {[llength $::failures] > 0} {
        exit 1
    }
    puts "FLOORPLAN CHECK PASSED: $summary"
    exit 0
}

# ------------------------------------------------------------------------------
# Utilization and aspect ratio
# ------------------------------------------------------------------------------

# The floorplan DEF is checked for these two alone, since its cells are not
# placed yet and its chains are not stitched
set stage [dict get {floorplan "at the floorplan" placed "after placement"} $::env(CHECK_STAGE)]
lassign $::env(CHECK_ASPECT) aspect_min aspect_max

# A release whose band is not set yet fails here and is checked for the rest
set band [expr {[info exists ::env(CHECK_UTIL)] ? $::env(CHECK_UTIL) : ""}]
lassign $band util_min util_max
set banded [expr {[llength $band] == 2 && [string is double -strict $util_min] && [string is double -strict $util_max]}]

set core      [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$used / $core_area}]
if {!$banded} {
    puts [format "utilization %.2f%% of %.0f um2 %s, no band given" [expr {100 * $utilization}] $core_area $stage]
    fail "no utilization band $stage (CHECK_UTIL is '$band')"
} else {
    puts [format "utilization %.2f%% of %.0f um2 %s, %.1f%% to %.1f%% allowed" \
              [expr {100 * $utilization}] $core_area $stage [expr {100 * $util_min}] [expr {100 * $util_max}]]
    if {$utilization < $util_min || $utilization > $util_max} {
        fail [format "utilization %s is %.2f%%, outside %.1f%% to %.1f%%" \
                  $stage [expr {100 * $utilization}] [expr {100 * $util_min}] [expr {100 * $util_max}]]
    }
}

foreach {name box} [list core $core die [$block getDieArea]] {
    set aspect [expr {double([$box dy]) / [$box dx]}]
    puts [format "aspect %-4s %.2f x %.2f um, height/width %.3f, %.2f to %.2f allowed" \
              $name [um [$box dx]] [um [$box dy]] $aspect $aspect_min $aspect_max]
    if {$aspect < $aspect_min || $aspect > $aspect_max} {
        fail [format "%s height/width is %.3f, outside %.2f to %.2f" $name $aspect $aspect_min $aspect_max]
    }
}

if {$::env(CHECK_STAGE) eq "floorplan"} {
    verdict [format "%.2f%% of the core %s" [expr {100 * $utilization}] $stage]
}

# ------------------------------------------------------------------------------
# Macros: orientation and keep-out
# ------------------------------------------------------------------------------

set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu) - 1}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu) - 1}]

set macros {}
set cells  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}
if {[llength $macros] != $::env(CHECK_MACROS)} {
    fail "[llength $macros] macros, $::env(CHECK_MACROS) expected"
}

foreach macro $macros {
    set name [$macro getName]
    if {[$macro getOrient] ni {R0 MY}} {
        fail "$name is turned [$macro getOrient]; R0 and MY keep its pins on a vertical edge facing its channel"
    }
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo_x}]
    set y0 [expr {[$box yMin] - $halo_y}]
    set x1 [expr {[$box xMax] + $halo_x}]
    set y1 [expr {[$box yMax] + $halo_y}]
    set intruders 0
    foreach cell $cells {
        set b [$cell getBBox]
        if {[$b xMin] < $x1 && [$b xMax] > $x0 && [$b yMin] < $y1 && [$b yMax] > $y0} { incr intruders }
    }
    if {$intruders > 0} {
        fail "$intruders cells inside the keep-out of $name"
    }
}

# ------------------------------------------------------------------------------
# Pins by edge
# ------------------------------------------------------------------------------

set die [$block getDieArea]
set pin_sides {
    core_clk west  cfg_clk west  adc_clk west  rst_* west  rx_* west
    cw_* east  ser_* east
    layer_* south
    s_axi_* north  sym_strobe north  scan_* north
}

proc side_of {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set die $::die
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

set misplaced 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side [side_of $bterm]
    set wanted ""
    foreach {pattern edge} $pin_sides {
        if {[string match $pattern $name]} { set wanted $edge; break }
    }
    if {$wanted eq ""} {
        fail "port $name has no edge in the plan"
    } elseif {$side ne $wanted} {
        incr misplaced
        if {$misplaced <= 10} { fail "port $name is on the $side edge, not $wanted" }
    }
}

set core_clk_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
if {abs([$core_clk_box yCenter] - $middle_y) > 0.05 * [$die dy]} {
    fail "core_clk is not at the middle of the west edge"
}
foreach bterm [$block getBTerms] {
    if {![string match layer_* [$bterm getName]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
    if {abs([$box xCenter] - $middle_x) > 0.25 * [$die dx]} {
        fail "[$bterm getName] is not at the middle of the south edge"
    }
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set tech [ord::get_db_tech]
set top_signal [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
if {$::env(MAX_ROUTING_LAYER) ne "M7" || $::env(MIN_ROUTING_LAYER) ni {M1 M2}} {
    fail "signal layers are $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not within M1 to M7"
}

foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > $top_signal} {
                fail "port [$bterm getName] has a pin on [$layer getName]"
            }
        }
    }
}

foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_signal} {
            fail "signal net [$net getName] is routed on [[$shape getTechLayer] getName]"
            break
        }
    }
}

set power_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} { dict set power_layers [[$box getTechLayer] getName] 1 }
        }
    }
}
foreach layer {M8 M9} {
    if {![dict exists $power_layers $layer]} {
        fail "the power grid has no straps on $layer"
    }
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Follow a net through buffers and inverters to the scan inputs and ports it
# reaches
proc scan_loads {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            }
        }
    }
    return $found
}

# The clock port behind a clock pin, through buffers, inverters and gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} break
        set next [$driver findITerm CLK]
        if {$next eq "NULL"} { set next [$driver findITerm A] }
        if {$next eq "NULL"} break
        set net [$next getNet]
    }
    return none
}

set chain_clock {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk 6 core_clk 7 core_clk 8 cfg_clk 9 adc_clk}
set scan_flops 0
foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}

set stitched 0
set core_lengths {}
foreach {chain clock} $chain_clock {
    set port [$block findBTerm scan_in\[$chain\]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "scan_in\[$chain\] drives nothing"
        continue
    }
    set loads [scan_loads [$port getNet]]
    set length 0
    set last ""
    set ended 0
    while {!$ended} {
        if {[llength $loads] != 1} {
            fail "chain $chain splits or stops after $length flops"
            break
        }
        lassign [lindex $loads 0] kind item
        if {$kind eq "port"} {
            if {$item ne "scan_out\[$chain\]"} { fail "chain $chain ends at $item" }
            set ended 1
            break
        }
        set root [clock_root [$item findITerm CLK]]
        if {$root ne $clock} {
            fail "chain $chain ($clock) holds [$item getName] of $root"
        }
        incr length
        set last $item
        set loads [scan_loads [[$item findITerm QN] getNet]]
        if {$length > $scan_flops} {
            fail "chain $chain loops"
            break
        }
    }
    if {$last ne "" && [string match *stage_1* [$last getName]]} {
        fail "chain $chain ends on the synchronizer stage [$last getName]"
    }
    puts [format "chain %d %-8s %6d flops" $chain $clock $length]
    incr stitched $length
    if {$clock eq "core_clk"} { lappend core_lengths $length }
}

if {$stitched != $scan_flops} {
    fail "$stitched flops on chains, $scan_flops scan flops in the design"
}
if {[llength $core_lengths] == 8} {
    set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
    if {$spread > 1} {
        fail "core_clk chains differ by $spread flops"
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

verdict "[llength $macros] macros, $stitched flops on 10 chains"
