# ==============================================================================
# spare_cells.tcl        Spare cell clusters in the free rows
# ==============================================================================

# Sourced by eco_apply.tcl once the patch is placed. Every cell already in
# the layout is locked, so the clusters only take free sites. Each cluster
# has its own tie cell, which holds every spare input low; outputs stay open.
# The kit has no 2:1 multiplexer cell, so AO22 with a spare inverter serves.

# A flow that plans its own mix sets ::spare_plan before sourcing this script
set spare_mix {
    INVx1_ASAP7_75t_R    inv    2
    INVx2_ASAP7_75t_R    inv_x2 1
    BUFx2_ASAP7_75t_R    buf    1
    NAND2x1_ASAP7_75t_R  nand2  2
    NOR2x1_ASAP7_75t_R   nor2   2
    AOI22x1_ASAP7_75t_R  aoi22  1
    OAI22x1_ASAP7_75t_R  oai22  1
    AO22x1_ASAP7_75t_R   mux    1
    XOR2x1_ASAP7_75t_R   xor2   1
    DFFHQNx1_ASAP7_75t_R flop   2
}
if {[info exists ::spare_plan]} {
    set spare_mix $::spare_plan
}
set spare_tie   TIELOx1_ASAP7_75t_R

# Clusters on a regular grid of 6 x 11 points over the core, and four more
# around the cells of each block where logic changes are likeliest
set grid_columns 6
set grid_rows    11
set hot_units {
    register {u_table_access/ u_axi_regs/}
    symbol   {u_symbol_ctrl/}
    sequence {u_sequencer/}
    search   {u_search/}
}
set hot_offsets {{-6 -6} {6 -6} {-6 6} {6 6}}

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Cluster centres
# ------------------------------------------------------------------------------

set macro_boxes {}
set logic_cells 0
set unit_x     [dict create]
set unit_y     [dict create]
set unit_count [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        continue
    }
    if {[$master getType] ne "CORE"} continue
    incr logic_cells
    set name [$inst getName]
    lassign [$inst getLocation] x y
    dict for {unit prefixes} $hot_units {
        foreach prefix $prefixes {
            if {[string first $prefix $name] == 0} {
                dict incr unit_x $unit $x
                dict incr unit_y $unit $y
                dict incr unit_count $unit
            }
        }
    }
}

proc in_macro {x y margin} {
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
            return 1
        }
    }
    return 0
}

set margin  [expr {3 * $dbu}]
set grid_centres {}
set step_x [expr {([$core xMax] - [$core xMin]) / $grid_columns}]
set step_y [expr {([$core yMax] - [$core yMin]) / $grid_rows}]
for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $grid_columns} {incr column} {
        set x [expr {[$core xMin] + ($column + 0.5) * $step_x}]
        set y [expr {[$core yMin] + ($row + 0.5) * $step_y}]
        if {![in_macro $x $y $margin]} {
            lappend grid_centres [list grid [expr {int($x)}] [expr {int($y)}]]
        }
    }
}
set centres {}
dict for {unit count} $unit_count {
    foreach offset $hot_offsets {
        set x [expr {[dict get $unit_x $unit] / $count + [lindex $offset 0] * $dbu}]
        set y [expr {[dict get $unit_y $unit] / $count + [lindex $offset 1] * $dbu}]
        lappend centres [list $unit [expr {int($x)}] [expr {int($y)}]]
    }
}

lappend centres {*}$grid_centres

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------

set cluster_size 0
foreach {master kind count} $spare_mix {
    incr cluster_size $count
}

set spare_cells {}
set cluster 0
foreach centre $centres {
    lassign $centre region x y
    set prefix [format "spare_%02d_%s" $cluster $region]

    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $low
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend spare_cells $tie

    foreach {master_name kind count} $spare_mix {
        set master [$db findMaster $master_name]
        for {set i 0} {$i < $count} {incr i} {
            set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$i]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect $low
                }
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend spare_cells $inst
        }
    }
    incr cluster
}

detailed_placement
check_placement -verbose

foreach inst $spare_cells {
    $inst setDoNotTouch 1
}
set share [expr {100.0 * $cluster * $cluster_size / $logic_cells}]
utl::info FLW 981 "Spare cells: $cluster clusters of $cluster_size cells and a tie, [format %.2f $share]% of $logic_cells logic cells."
