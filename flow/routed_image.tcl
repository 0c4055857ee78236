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
