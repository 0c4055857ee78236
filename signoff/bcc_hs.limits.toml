# ==============================================================================
# bcc_hs.limits.toml     Shuozhou-BCC release 3.0 limits: the 1.2288 GHz grade
# ==============================================================================

# Release 3.0 is a faster speed grade of the block, for radio units whose PLL
# runs at 1.2288 GHz (2.5 times the 491.52 Msps sample rate). Its function is
# release 2.0's, and it plugs into release 2.0's socket: the same outline,
# pins and 13 macros at full size. Every limit of the block holds at the new
# clock. Port budgets keep their share of the period: west 50% of adc_clk,
# east 65%, south 45%, north 45% of cfg_clk, the symbol strobe 40%.

kind  = "block"
kit   = "asap7"
cells = 100000                  # twice the planned 50,000 instances

related_clocks = [["core_clk", "cfg_clk"]]   # cfg_clk is core_clk divided by 2, edge-aligned

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Each SRAM is taken as 3 mW for static IR drop and power
[power.macro_mw]
fakeram_256x64  = 3.0
fakeram7_256x32 = 3.0
fakeram_256x128 = 3.0

# Power is that of the whole sustained workload, at the typical corner
[power]
workload = "test=workload"

[timing]
max_delay_ns = 0.8138           # crossings and asynchronous inputs, one core period

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 0.813802       # 1228.8 MHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["cfg_clk"]
modes          = ["func"]
period_ns      = 1.627604       # 614.4 MHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["adc_clk"]
modes          = ["func"]
period_ns      = 2.034505       # 491.52 MHz, unchanged
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["ser_vclk"]
modes          = ["func"]
period_ns      = 0.813802       # serializer, virtual, 250 ps source latency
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

# West sample bus, 50% of adc_clk, unchanged
[[timing.port]]
name     = ["rx_*"]
modes    = ["func"]
input_ns = [0.0, 1.017]

# East codeword, 529 ps (65%) against ser_vclk, whose 250 ps latency leaves
# 279 ps at the clock pin
[[timing.port]]
name      = ["cw_*"]
modes     = ["func"]
output_ns = [-0.25, 0.279]
against   = "pin"

# East serializer status, 529 ps (65%) against ser_vclk, 779 ps at the clock pin
[[timing.port]]
name     = ["ser_*"]
modes    = ["func"]
input_ns = [0.25, 0.779]
against  = "pin"

# South layer output, 45% of core_clk
[[timing.port]]
name      = ["layer_*"]
modes     = ["func"]
output_ns = [0.0, 0.367]

# North AXI4-Lite, 45% of cfg_clk
[[timing.port]]
name      = ["s_axi_*"]
modes     = ["func"]
input_ns  = [0.0, 0.733]
output_ns = [0.0, 0.733]

# North symbol strobe, 40% of core_clk
[[timing.port]]
name     = ["sym_strobe"]
modes    = ["func"]
input_ns = [0.0, 0.326]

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

# Search start to install, within one symbol. A symbol is about 10,960 cycles
# at 1.2288 GHz; the block keeps the bound of the 1.0625 GHz grade.
[[goal]]
figure = "bench_max_search_cycles"
max    = 9480

# All 13 SRAMs at full size
[[goal]]
figure = "macro_area_um2"
min    = 11586.0

# Release 2.0's outline: 147.96 x 272.16 um die around a 145.80 x 270.00 um core
[[goal]]
figure = "die_area_um2"
max    = 40269.0

# The same power budget as the 1.0625 GHz grade (release 2.0: 50.45 mW)
[[goal]]
figure = "power_mw"
max    = 55.0
