# ==============================================================================
# spare_map.tcl          Patch logic onto the spare cells with gatesyn
# ==============================================================================

# Every library cell is barred but the spare cells' masters, so the patch
# is built from the types that the layout holds as spares. Without a clock
# it is built for area, which keeps the spare count low.

foreach lib $::env(SYNTH_LIB_FILES) {
    read_liberty $lib
}

set spare_masters $::env(SPARE_MASTERS)
set barred {}
foreach cell [get_lib_cells *] {
    set name [get_name $cell]
    if {$name ni $spare_masters} {
        lappend barred $name
    }
}
set_dont_use $barred

set_port_buffer -none

read_rtl -top metal_patch $::env(PATCH_VERILOG)

synthesize -goal area
report_cell_usage > $::env(PATCH_MAPPED).cells
write_netlist -flat -noattr $::env(PATCH_MAPPED)
