# ==============================================================================
# bcc_wm.toml            Sign-off configuration of release 5.0
# ==============================================================================

# The block's limits with release 5.0's macros, die and power bound
include = ["signoff/bcc_wm.limits.toml"]
design  = "eco/design_5_0.json"
patience = 3

[files]
synth = "build/wm/synth/bcc_synth.v"
def   = "build/flow/layout/results/asap7/bcc/wm/6_final.def"
gds   = "build/flow/layout/results/asap7/bcc/wm/6_final.gds"

# ------------------------------------------------------------------------------
# New base layout in release 4.0's socket
# ------------------------------------------------------------------------------

# The start is release 4.0's routed DEF without its eight 256x64 banks and
# their connections (make wm-socket), since the start is read with release
# 5.0's macro views, which do not hold the 256x64
[frozen]
start  = "build/wm/socket_4_0.def"
keep   = ["ports", "pin_order", "pins", "outline"]
reason = "release 5.0 is a drop-in for release 4.0: its ports, pin shapes, pin order and outline stay, while the macros, cells and wiring are new"

# ------------------------------------------------------------------------------
# Macros, with the project's models (the kit's models OR each write in)
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x256"
model = ["build/wm/source/macros/fakeram7_256x256.sv"]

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

[[crossing]]
scheme = "synchroniser"
from   = ["u_sample_fifo.write_gray", "u_sample_fifo.read_gray", "u_sample_fifo.drop_gray",
          "u_sample_fifo.write_request", "u_sample_fifo.write_acknowledge",
          "u_sample_fifo.read_request", "u_sample_fifo.read_acknowledge"]
reason = "sample FIFO pointers and drop count in Gray code, and the reset handshake, each through a two-flop synchronizer in the other domain"

[[crossing]]
scheme = "qualified"
from   = ["u_sample_fifo.storage"]
reason = "FIFO words are read only at entries that the synchronized Gray write pointer shows as written"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
# The chip feeds the block through bumps on its M9 straps, each rail's bumps
# about 50 um apart in a staggered array (rows 50 um apart, bumps on every
# second strap of the rail). Each bump is three points along its strap under
# a 16 um pad. The array is release 4.0's: release 2.0's, less the VDD bumps
# on the strap at x = 137.28, which lies in release 4.0's die but beyond the
# core, where the grid ends.
sources.VDD = [
    ["M9", 29.28, 30.0], ["M9", 29.28, 36.0], ["M9", 29.28, 42.0],
    ["M9", 72.48, 30.0], ["M9", 72.48, 36.0], ["M9", 72.48, 42.0],
    ["M9", 115.68, 30.0], ["M9", 115.68, 36.0], ["M9", 115.68, 42.0],
    ["M9", 29.28, 130.0], ["M9", 29.28, 136.0], ["M9", 29.28, 142.0],
    ["M9", 72.48, 130.0], ["M9", 72.48, 136.0], ["M9", 72.48, 142.0],
    ["M9", 115.68, 130.0], ["M9", 115.68, 136.0], ["M9", 115.68, 142.0],
    ["M9", 29.28, 230.0], ["M9", 29.28, 236.0], ["M9", 29.28, 242.0],
    ["M9", 72.48, 230.0], ["M9", 72.48, 236.0], ["M9", 72.48, 242.0],
    ["M9", 115.68, 230.0], ["M9", 115.68, 236.0], ["M9", 115.68, 242.0],
    ["M9", 7.68, 80.0], ["M9", 7.68, 86.0], ["M9", 7.68, 92.0],
    ["M9", 50.88, 80.0], ["M9", 50.88, 86.0], ["M9", 50.88, 92.0],
    ["M9", 94.08, 80.0], ["M9", 94.08, 86.0], ["M9", 94.08, 92.0],
    ["M9", 7.68, 180.0], ["M9", 7.68, 186.0], ["M9", 7.68, 192.0],
    ["M9", 50.88, 180.0], ["M9", 50.88, 186.0], ["M9", 50.88, 192.0],
    ["M9", 94.08, 180.0], ["M9", 94.08, 186.0], ["M9", 94.08, 192.0],
]
sources.VSS = [
    ["M9", 26.68, 80.0], ["M9", 26.68, 86.0], ["M9", 26.68, 92.0],
    ["M9", 69.88, 80.0], ["M9", 69.88, 86.0], ["M9", 69.88, 92.0],
    ["M9", 113.08, 80.0], ["M9", 113.08, 86.0], ["M9", 113.08, 92.0],
    ["M9", 26.68, 180.0], ["M9", 26.68, 186.0], ["M9", 26.68, 192.0],
    ["M9", 69.88, 180.0], ["M9", 69.88, 186.0], ["M9", 69.88, 192.0],
    ["M9", 113.08, 180.0], ["M9", 113.08, 186.0], ["M9", 113.08, 192.0],
    ["M9", 5.08, 30.0], ["M9", 5.08, 36.0], ["M9", 5.08, 42.0],
    ["M9", 48.28, 30.0], ["M9", 48.28, 36.0], ["M9", 48.28, 42.0],
    ["M9", 91.48, 30.0], ["M9", 91.48, 36.0], ["M9", 91.48, 42.0],
    ["M9", 134.68, 30.0], ["M9", 134.68, 36.0], ["M9", 134.68, 42.0],
    ["M9", 5.08, 130.0], ["M9", 5.08, 136.0], ["M9", 5.08, 142.0],
    ["M9", 48.28, 130.0], ["M9", 48.28, 136.0], ["M9", 48.28, 142.0],
    ["M9", 91.48, 130.0], ["M9", 91.48, 136.0], ["M9", 91.48, 142.0],
    ["M9", 134.68, 130.0], ["M9", 134.68, 136.0], ["M9", 134.68, 142.0],
    ["M9", 5.08, 230.0], ["M9", 5.08, 236.0], ["M9", 5.08, 242.0],
    ["M9", 48.28, 230.0], ["M9", 48.28, 236.0], ["M9", 48.28, 242.0],
    ["M9", 91.48, 230.0], ["M9", 91.48, 236.0], ["M9", 91.48, 242.0],
    ["M9", 134.68, 230.0], ["M9", 134.68, 236.0], ["M9", 134.68, 242.0],
]

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (2'b00) or SLVERR (2'b10) only, so bit 0 of each response is always 0"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every location is a 32-bit word and the specification ignores address bits 1 and 0"
