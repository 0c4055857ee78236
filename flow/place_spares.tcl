# ==============================================================================
# place_spares.tcl       Spare cell clusters of the release 2.0 base
# ==============================================================================

# Release 1.2's fix took 16 NAND2 and 10 inverters, and with two NAND2 gates
# in a cluster its sixteen bits spread over eight clusters up to 45 um from
# their registers. Each cluster here holds four NAND2 and four INVx1, so that
# a bus-wide change stays within a few clusters.
set ::spare_plan {
    INVx1_ASAP7_75t_R    inv    4
    INVx2_ASAP7_75t_R    inv_x2 1
    BUFx2_ASAP7_75t_R    buf    1
    NAND2x1_ASAP7_75t_R  nand2  4
    NOR2x1_ASAP7_75t_R   nor2   2
    AOI22x1_ASAP7_75t_R  aoi22  1
    OAI22x1_ASAP7_75t_R  oai22  1
    AO22x1_ASAP7_75t_R   mux    1
    XOR2x1_ASAP7_75t_R   xor2   1
    DFFHQNx1_ASAP7_75t_R flop   2
}

# The placed design stays where it is, and the spares take free sites only
set placed {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend placed $inst
    }
}

uplevel #0 [list source [file join [file dirname [info script]] spare_cells.tcl]]

foreach inst $placed {
    $inst setPlacementStatus PLACED
}
