# ==============================================================================
# bcc_wm.limits.toml     Shuozhou-BCC release 5.0 limits: wide measurement store
# ==============================================================================

# Release 5.0 is a derivative of release 4.0 with other memories: the
# 512-bit measurement entry of each beam is held in two 256x256 macros in
# place of eight 256x64 banks, so the block has 7 SRAM macros where it had
# 13. It keeps every limit of the block, the bound on the sustained
# workload's power, and release 4.0's die. The block's limits are repeated
# here, not included, because the block's macro list and its macro area
# bound name the eight 256x64 banks.

kind  = "block"
kit   = "asap7"
cells = 100000                  # twice the planned 50,000 instances

related_clocks = [["core_clk", "cfg_clk"]]   # cfg_clk is core_clk divided by 2, edge-aligned

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Power is that of the whole sustained workload, at the typical corner
[power]
workload = "test=workload"

# Each SRAM is taken as 3 mW for static IR drop
[power.macro_mw]
fakeram7_256x256 = 3.0
fakeram7_256x32  = 3.0
fakeram_256x128  = 3.0

[timing]
max_delay_ns = 0.941            # crossings and asynchronous inputs, one core period

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 0.941176       # 1062.5 MHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["cfg_clk"]
modes          = ["func"]
period_ns      = 1.882353       # 531.25 MHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["adc_clk"]
modes          = ["func"]
period_ns      = 2.034505       # 491.52 MHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["ser_vclk"]
modes          = ["func"]
period_ns      = 0.941176       # serializer, virtual, 250 ps source latency
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["scan_clk"]
modes          = ["shift"]
period_ns      = 10.0           # 100 MHz on all three clock pins
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.008, 0.028]

# ------------------------------------------------------------------------------
# Ports, functional mode
# ------------------------------------------------------------------------------

# West sample bus, 50% of adc_clk
[[timing.port]]
name     = ["rx_*"]
modes    = ["func"]
input_ns = [0.0, 1.017]

# East codeword, 612 ps against ser_vclk, whose 250 ps latency leaves 362 ps at the clock pin
[[timing.port]]
name      = ["cw_*"]
modes     = ["func"]
output_ns = [-0.25, 0.362]
against   = "pin"

# East serializer status, 612 ps against ser_vclk, 862 ps at the clock pin
[[timing.port]]
name     = ["ser_*"]
modes    = ["func"]
input_ns = [0.25, 0.862]
against  = "pin"

# South layer output, 45% of core_clk
[[timing.port]]
name      = ["layer_*"]
modes     = ["func"]
output_ns = [0.0, 0.423]

# North AXI4-Lite, 45% of cfg_clk
[[timing.port]]
name      = ["s_axi_*"]
modes     = ["func"]
input_ns  = [0.0, 0.850]
output_ns = [0.0, 0.850]

# North symbol strobe, 40% of core_clk
[[timing.port]]
name     = ["sym_strobe"]
modes    = ["func"]
input_ns = [0.0, 0.376]

# ------------------------------------------------------------------------------
# Ports, scan shift mode
# ------------------------------------------------------------------------------

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Each layer's output rate in the sustained workload, Msps
[[goal]]
figure = "bench_layer_msps"
min    = 491.0

# Strobe to codeword, core_clk cycles
[[goal]]
figure = "bench_max_strobe_latency_cycles"
max    = 6

[[goal]]
figure = "strobe_latency_spread_cycles"
value  = "bench_max_strobe_latency_cycles - bench_min_strobe_latency_cycles"
max    = 0

# Search start to install, within one symbol
[[goal]]
figure = "bench_max_search_cycles"
max    = 9480

# All 7 SRAMs at full size: two 256x256 (33.25 x 84.0 um), four 256x128
# (16.72 x 84.0 um) and one 256x32 (8.36 x 42.0 um), 11,555.04 um2
[[goal]]
figure = "macro_area_um2"
min    = 11555.0

# Release 4.0's die, 137.808 x 248.130 um (34,194.3 um2), at most 85% of
# the 40,268.8 um2 of releases 1.0 to 3.0
[[goal]]
figure = "die_area_um2"
max    = 34228.0

# Release 4.0 drew 50.63 mW, of which 39.0 mW were its 13 SRAMs at 3 mW
# each. With 7 SRAMs (21.0 mW) and release 4.0's other 11.63 mW the block
# draws 32.63 mW; the bound leaves 1.37 mW for what the wider macros' pins
# and channels add.
[[goal]]
figure = "power_mw"
max    = 34.0
