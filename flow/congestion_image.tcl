# ==============================================================================
# congestion_image.tcl   Global-route congestion map from the tree's DEF
# ==============================================================================

# The layout tool draws no picture and the viewer cannot read its database,
# so the tree stage goes over as DEF and is routed globally here with the
# flow's layer settings. The map is the viewer's router's estimate of the
# same placement.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(CONGESTION_DEF)
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $::env(CONGESTION_REPORT)

set die  [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
save_image -area $area -width 1000 $::env(CONGESTION_IMAGE)

# Release 5.0 adds a close view of the wide banks' channel, where both
# macros' pins face each other on the same M4 tracks
if {[info exists ::env(CONGESTION_ZOOM)]} {
    save_image -area $::env(CONGESTION_ZOOM) -width 1000 [file rootname $::env(CONGESTION_IMAGE)]_channel.png
}
