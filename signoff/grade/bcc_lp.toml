# ==============================================================================
# bcc_lp.toml            Release 3.0's RTL at the 1.0625 GHz grade's clocks
# ==============================================================================

# The testbench, its coverage and mutants on release 3.0's RTL at 941.176 ps,
# so that the function is shown at both clock ratios. Only the checks of the
# RTL run from this configuration (make bench-3.0-1g0625); release 3.0's
# layout is signed off by signoff/bcc_hs.toml.
include = ["signoff/bcc_lp.limits.toml"]
design  = "eco/design_3_0_1g0625.json"
patience = 3

# ------------------------------------------------------------------------------
# Macros, with the project's models (the kit's models OR each write in)
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bcc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bcc_shift.sdc"]
