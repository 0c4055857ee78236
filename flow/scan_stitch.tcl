# ==============================================================================
# scan_stitch.tcl        Stitch the scan chains by placed location
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Chains per clock domain
# ------------------------------------------------------------------------------

# Eight chains for core_clk, one each for cfg_clk and adc_clk, numbered as
# the scan ports
set chain_plan {core_clk {0 1 2 3 4 5 6 7} cfg_clk {8} adc_clk {9}}

set domain [dict create]
dict for {clock chains} $chain_plan {
    foreach cell [all_registers -clock $clock -edge_triggered] {
        set inst [$block findInst [get_full_name $cell]]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict lappend domain $clock $inst
        }
    }
}

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------

# A serpentine over bands of 10.8 um: rows of flops run west to east and back,
# so that consecutive flops are neighbours and each cut of the order is a
# compact region
set band 10.8

proc serpentine {insts band dbu} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $dbu / $band)}]
        set along [expr {$row % 2 == 0 ? $x : -$x}]
        lappend keyed [list $row $along $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }]
}

# A chain never ends on the first stage of a synchronizer, which would feed
# a metastable bit straight to a scan output
proc fix_chain_end {flops} {
    set last [expr {[llength $flops] - 1}]
    for {set i $last} {$i > 0} {incr i -1} {
        if {![string match *stage_1* [[lindex $flops $i] getName]]} break
    }
    if {$i != $last} {
        set tail [lindex $flops $i]
        set flops [lreplace $flops $i $i]
        lappend flops $tail
    }
    return $flops
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

proc net_of {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

proc port_net {block port} {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    return $net
}

# The scan outputs are tied low in the RTL: the tie cell goes, and the last
# flop of the chain drives the port through a buffer of its own, since the
# flow buffers the ports before the chains exist
proc drive_port {block port net} {
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        if {[llength [$old getBTerms]] == 0} {
            foreach iterm [$old getITerms] {
                set inst [$iterm getInst]
                if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
            }
            if {[llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }
        }
    }

    set name   [string map {[ _ ] {}} $port]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ${name}_buffer]
    set out    [odb::dbNet_create $block ${name}_net]
    set box    [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $bterm connect $out
}

set report {}
dict for {clock chains} $chain_plan {
    set flops [serpentine [dict get $domain $clock] $band $dbu]
    set count [llength $flops]
    set first 0
    foreach chain $chains position [lsearch -all $chains *] {
        set length [expr {$count / [llength $chains] + ($position < $count % [llength $chains] ? 1 : 0)}]
        set members [fix_chain_end [lrange $flops $first [expr {$first + $length - 1}]]]
        incr first $length

        set previous [port_net $block scan_in\[$chain\]]
        foreach inst $members {
            [$inst findITerm SI] connect $previous
            set previous [net_of $block [$inst findITerm QN] [$inst getName]_scan_out]
        }
        drive_port $block scan_out\[$chain\] $previous
        lappend report [format "%-8s chain %d: %5d flops" $clock $chain [llength $members]]
    }
}

foreach line $report {
    utl::info FLW 920 $line
}

# The scan output buffers need their supply pins on the grid's nets
global_connect
