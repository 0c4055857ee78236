# ==============================================================================
# bcc.limits.toml        Shuozhou-BCC specification limits
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 100000                  # twice the planned 50,000 instances

related_clocks = [["core_clk", "cfg_clk"]]   # cfg_clk is core_clk divided by 2, edge-aligned

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Each SRAM is taken as 3 mW for static IR drop
[power.macro_mw]
fakeram_256x64  = 3.0
fakeram7_256x32 = 3.0
fakeram_256x128 = 3.0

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

# All 13 SRAMs at full size
[[goal]]
figure = "macro_area_um2"
min    = 11586.0

# Outline frozen at RTL freeze: 147.96 x 272.16 um die around a 145.80 x
# 270.00 um core, about 1:2 at 53% starting utilization
[[goal]]
figure = "die_area_um2"
max    = 40269.0
