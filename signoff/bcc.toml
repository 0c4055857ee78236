# ==============================================================================
# bcc.toml               Sign-off configuration of the bcc block
# ==============================================================================

include = "signoff/bcc.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/flow/synth/bcc_synth.v"
def   = "build/flow/layout/results/asap7/bcc/base/6_final.def"
gds   = "build/flow/layout/results/asap7/bcc/base/6_final.gds"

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

# ------------------------------------------------------------------------------
# Port drivers and loads, and scan ports outside shift
# ------------------------------------------------------------------------------

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.4706]
output_ns = [0.0, 0.4706]

# ------------------------------------------------------------------------------
# Scan, added by the flow
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_cfg_n", "rst_adc_n"]
modes  = ["func"]
reason = "reset pins are asynchronous and pass a two-flop synchronizer in their own domain"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
