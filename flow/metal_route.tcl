# ==============================================================================
# metal_route.tcl        Changed nets routed around held wiring
# ==============================================================================

# The router rips up and moves the wires of neighbouring nets, whatever
# their wire type or dont_touch setting. Here every net that the patch did
# not change is made special, with its shapes as special wires, so that the
# router only sees them as obstructions. The session starts from the DEF,
# and its result is only a source for the changed nets' wiring.

source $::env(SCRIPTS_DIR)/util.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(METAL_IN_DEF)
source $::env(PLATFORM_DIR)/fastroute.tcl

set block [ord::get_db_block]

set changed [dict create]
set in [open $::env(METAL_REPORT)]
foreach line [split [read $in] "\n"] {
    if {[lindex $line 0] eq "changed"} {
        dict set changed [lindex $line 1] 1
    }
}
close $in
if {[dict size $changed] == 0} {
    utl::error FLW 964 "Metal ECO: no changed nets in $::env(METAL_REPORT)"
}

# ------------------------------------------------------------------------------
# Held nets as special wiring
# ------------------------------------------------------------------------------

set held   0
set shapes 0
set walker [odb::new_dbWireShapeItr]
set shape  [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
utl::info FLW 965 "Metal ECO: $held nets held with $shapes shapes, [dict size $changed] nets to route."

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------

pin_access
global_route -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/7_metal_route_drc.rpt -verbose 1

set open 0
dict for {name _} $changed {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        utl::warn FLW 966 "Metal ECO: $name has no wire"
        incr open
    }
}
if {$open > 0} {
    utl::error FLW 967 "Metal ECO: $open changed nets are left unrouted"
}

write_def $::env(METAL_OUT_DEF)
