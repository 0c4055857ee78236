# ==============================================================================
# metal_apply.tcl        Spare cells wired into the routed database
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(METAL_START_ODB)
source $::env(METAL_PATCH)

set block [ord::get_db_block]

proc metal_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

proc metal_pin {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        utl::error FLW 960 "Metal ECO: instance $inst_name is not in the layout"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 961 "Metal ECO: $inst_name has no pin $pin"
    }
    return $iterm
}

# Nets whose pins change lose their wires and are routed again
set changed [dict create]
proc change {net} {
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ::changed [$net getName] 1
    }
}

# ------------------------------------------------------------------------------
# Spares taken off their tie nets
# ------------------------------------------------------------------------------

set used [dict create]
foreach cell $metal_cells {
    lassign $cell name master gate
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        utl::error FLW 962 "Metal ECO: $name is not a spare $master"
    }
    dict set used $name 1
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            change [$iterm getNet]
            $iterm disconnect
        }
    }
}

# ------------------------------------------------------------------------------
# Patch connections, and each changed point moved onto the patch
# ------------------------------------------------------------------------------

foreach connection $metal_connections {
    lassign $connection inst pin name
    set iterm [metal_pin $inst $pin]
    set net [metal_net $name]
    change $net
    $iterm connect $net
}

foreach point $metal_rewired {
    lassign $point inst pin name
    set iterm [metal_pin $inst $pin]
    change [$iterm getNet]
    $iterm disconnect
    set net [metal_net $name]
    change $net
    $iterm connect $net
}

# An input that the mapping leaves open goes back to its cluster's tie net
set tied 0
dict for {name _} $used {
    set inst [$block findInst $name]
    regexp {^(spare_[0-9]+_[a-z]+)_} $name -> cluster
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            set low [$block findNet ${cluster}_low]
            change $low
            $iterm connect $low
            incr tied
        }
    }
}

# ------------------------------------------------------------------------------
# Gates that now drive nothing
# ------------------------------------------------------------------------------

# Their cells stay, as every base layer does; the empty output net goes
set emptied {}
dict for {name _} $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr loads }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        lappend emptied $name
    }
}
foreach name $emptied {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        $iterm disconnect
    }
    odb::dbNet_destroy $net
    dict unset changed $name
}

# ------------------------------------------------------------------------------
# Wires of the changed nets
# ------------------------------------------------------------------------------

dict for {name _} $changed {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

set report [open $::env(METAL_REPORT) w]
puts $report "spares_used [dict size $used]"
puts $report "inputs_tied $tied"
puts $report "nets_changed [dict size $changed]"
puts $report "nets_emptied [llength $emptied]"
foreach name [lsort [dict keys $changed]] {
    puts $report "changed $name"
}
foreach name [lsort $emptied] {
    puts $report "emptied $name"
}
close $report
utl::info FLW 963 "Metal ECO: [dict size $used] spares wired, [dict size $changed] nets to route, [llength $emptied] nets emptied."

write_db $::env(METAL_OUT_ODB)
write_def $::env(METAL_OUT_DEF)
