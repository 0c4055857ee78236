# ==============================================================================
# routed_image.tcl       Picture of the routed design from its DEF
# ==============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def

# The whole die, given as an area: the fitted default view does not render
set die  [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true

save_image -area $area -width 1000 $::env(ROUTED_IMAGE)

# Clock nets alone over the cells
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
save_image -area $area -width 1000 [file rootname $::env(ROUTED_IMAGE)]_clock.png

# With ECO_IMAGE set, the ECO's new cells and the spare cells over the rows:
# new cells in the first highlight colour, spare cells in the second
if {[info exists ::env(ECO_IMAGE)]} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Layers/*" visible false
    foreach pattern $::env(ECO_IMAGE_CELLS) {
        select -type Inst -name $pattern -highlight 0
    }
    select -type Inst -name "spare_*" -highlight 1
    gui::clear_selections
    save_image -area $area -width 1000 $::env(ECO_IMAGE)
}

# With SRAM_IMAGE set, each SRAM gate and its clock net to the macro in the
# first highlight colour, the macros in the second, over the rows
if {[info exists ::env(SRAM_IMAGE)]} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Layers/*" visible false
    select -type Inst -name "*/u_gate/u_icg" -highlight 0
    select -type Net -name "core_clk_sram_*" -highlight 0
    select -type Inst -name "*/u_ram" -highlight 1
    gui::clear_selections
    save_image -area $area -width 1000 $::env(SRAM_IMAGE)
}

# With METAL_IMAGE set, the used spare cells and the rerouted nets over the
# cells, on the area around them; the free spares in the second colour
if {[info exists ::env(METAL_IMAGE)]} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Layers/*" visible false
    set block [ord::get_db_block]
    set margin [expr {10 * [$block getDbUnitsPerMicron]}]
    set box {}
    set in [open $::env(METAL_IMAGE_LIST)]
    foreach line [split [read $in] "\n"] {
        lassign $line kind name
        if {$kind eq "used"} {
            select -type Inst -name $name -highlight 0
            set shape [[$block findInst $name] getBBox]
        } elseif {$kind eq "free"} {
            select -type Inst -name $name -highlight 1
            continue
        } elseif {$kind eq "changed"} {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
            select -type Net -name $name -highlight 2
            set shape [[[lindex [$net getITerms] 0] getInst] getBBox]
        } else {
            continue
        }
        lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
        if {$box eq {}} {
            set box [list $x0 $y0 $x1 $y1]
        } else {
            lassign $box bx0 by0 bx1 by1
            set box [list [expr {min($bx0, $x0)}] [expr {min($by0, $y0)}] [expr {max($bx1, $x1)}] [expr {max($by1, $y1)}]]
        }
    }
    close $in
    gui::clear_selections
    save_image -area $area -width 1000 $::env(METAL_IMAGE)
    if {$box ne {}} {
        lassign $box x0 y0 x1 y1
        set zoom [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
            ord::dbu_to_microns $value
        }]
        gui::set_display_controls "Layers/*" visible true
        save_image -area $zoom -width 1000 [file rootname $::env(METAL_IMAGE)]_zoom.png
    }
}

# With TRUNK_IMAGE set, the core_clk path from the west pin to the east port
# registers: root, seq gate with its delay stages and the seq branch's tree
# in the first highlight colour, the cw and ser_status registers in the
# second, over the rows
if {[info exists ::env(TRUNK_IMAGE)]} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Layers/*" visible false
    foreach net {core_clk core_clk_trunk core_clk_seq clock_delay_seq* clknet_*core_clk_seq*} {
        select -type Net -name $net -highlight 0
    }
    foreach inst {core_clk_root u_clock_ctrl/u_gate_seq/* clkbuf_*core_clk_seq*} {
        select -type Inst -name $inst -highlight 0
    }
    select -type Inst -name "u_sequencer/cw_*" -highlight 1
    select -type Inst -name "u_sequencer/ser_status_sample*" -highlight 1
    gui::clear_selections
    save_image -area $area -width 1000 $::env(TRUNK_IMAGE)
}
