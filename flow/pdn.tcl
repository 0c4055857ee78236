# ==============================================================================
# pdn.tcl                Power grid for bcc, M1 to M9
# ==============================================================================

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# Block pins on M9, where the package feeds the grid
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4  -offset 2.0

# M8 and M9 straps are at their widest (2.0 um) to spread the SRAM current from the bumps.
# The gap between each VSS and VDD pair stays where it was, so that every
# bump still lands on its own strap.
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.0   -pitch 21.6 -offset 3.8
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 1.0   -pitch 21.6 -offset 3.8

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays break the V6 and V8 spacing rules: space the cuts out
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------

# The SRAM rails are M4 bars across the whole macro; M5 straps drop onto them.
# The halo is half the row cut, so that the rails beside a macro still meet
# the core straps.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { lappend sram_masters [$master getName] }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY} \
    -cells [lsort -unique $sram_masters] -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe  -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
