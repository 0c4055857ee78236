# ==============================================================================
# metal_final.tcl        Database of the spliced metal-only layout
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(METAL_IN_DEF)

if {![design_is_routed]} {
    utl::error FLW 968 "Metal ECO: nets of $::env(METAL_IN_DEF) are left unrouted"
}

write_db $::env(METAL_OUT_ODB)
