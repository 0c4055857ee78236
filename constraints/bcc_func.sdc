# ==============================================================================
# bcc_func.sdc           Functional mode constraints for bcc
# ==============================================================================
# Times in ps, capacitance in fF.

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Release 3.0 is the 1.2288 GHz grade (SPEED_GRADE hs), every earlier
# release the 1.0625 GHz grade. Each port budget keeps its share of the
# period, and crossings keep one core period.
if {[info exists ::env(SPEED_GRADE)] && $::env(SPEED_GRADE) eq "hs"} {
    set core_period    813.802
    set cfg_period     1627.604
    set east_budget    529
    set south_budget   367
    set north_budget   733
    set strobe_budget  326
    set crossing_bound 813
} else {
    set core_period    941.176
    set cfg_period     1882.353
    set east_budget    612
    set south_budget   423
    set north_budget   850
    set strobe_budget  376
    set crossing_bound 941
}
set adc_period 2034.505

create_clock -name core_clk -period $core_period [get_ports core_clk]

# cfg_clk is the same PLL divided by two and edge-aligned with core_clk, so
# paths between the two are timed as synchronous
create_clock -name cfg_clk  -period $cfg_period  [get_ports cfg_clk]

create_clock -name adc_clk  -period $adc_period  [get_ports adc_clk]

# Serializer clock, virtual; its tree delay stands for the board's clock skew
create_clock -name ser_vclk -period $core_period
set_clock_latency -source 250 [get_clocks ser_vclk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM views are typical only. Every SRAM of the kit is a fakeram, and
# each release loads the views of its own macros alone.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram*]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode holds scan shift off
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ------------------------------------------------------------------------------
# West: sample bus (adc_clk)
# ------------------------------------------------------------------------------

set adc_edge [at_mean_arrival adc_clk]
set_input_delay {*}$adc_edge -max 1017 [get_ports {rx_valid rx_data[*]}]
set_input_delay {*}$adc_edge -min 0    [get_ports {rx_valid rx_data[*]}]

# ------------------------------------------------------------------------------
# East: serializer (ser_vclk)
# ------------------------------------------------------------------------------

# The serializer's budgets count from its own clock, which carries its 250 ps
# latency, so 612 ps against ser_vclk is 362 ps (out) and 862 ps (in) at the
# core_clk pin at 1.0625 GHz, and 529 ps is 279 and 779 ps at 1.2288 GHz
set_output_delay -clock ser_vclk -max $east_budget [get_ports {cw_valid cw_data[*]}]
set_output_delay -clock ser_vclk -min 0   [get_ports {cw_valid cw_data[*]}]

set_input_delay  -clock ser_vclk -max $east_budget [get_ports {ser_status[*]}]
set_input_delay  -clock ser_vclk -min 0   [get_ports {ser_status[*]}]

# ------------------------------------------------------------------------------
# South: layer output (core_clk)
# ------------------------------------------------------------------------------

set core_edge [at_mean_arrival core_clk]
set_output_delay {*}$core_edge -max $south_budget [get_ports {layer_valid layer_index layer_first layer_i[*] layer_q[*]}]
set_output_delay {*}$core_edge -min 0   [get_ports {layer_valid layer_index layer_first layer_i[*] layer_q[*]}]

# ------------------------------------------------------------------------------
# North: symbol strobe (core_clk)
# ------------------------------------------------------------------------------

set_input_delay {*}$core_edge -max $strobe_budget [get_ports sym_strobe]
set_input_delay {*}$core_edge -min 0   [get_ports sym_strobe]

# ------------------------------------------------------------------------------
# North: AXI4-Lite (cfg_clk)
# ------------------------------------------------------------------------------

set cfg_edge [at_mean_arrival cfg_clk]
set axi_inputs  [get_ports {s_axi_awvalid s_axi_wvalid s_axi_bready s_axi_arvalid s_axi_rready
                            s_axi_awaddr[*] s_axi_araddr[*] s_axi_wdata[*] s_axi_wstrb[*]}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_arready s_axi_rvalid
                            s_axi_bresp[*] s_axi_rresp[*] s_axi_rdata[*]}]
set_input_delay  {*}$cfg_edge -max $north_budget $axi_inputs
set_input_delay  {*}$cfg_edge -min 0   $axi_inputs
set_output_delay {*}$cfg_edge -max $north_budget $axi_outputs
set_output_delay {*}$cfg_edge -min 0   $axi_outputs

# ------------------------------------------------------------------------------
# Asynchronous inputs and crossings
# ------------------------------------------------------------------------------

# Resets are asserted without a clock and synchronized inside. Each is launched
# on its own domain's clock, its wire to the synchronizer is bounded to one core
# period, and hold is left out.
set_input_delay -clock core_clk 0 [get_ports rst_core_n]
set_input_delay -clock cfg_clk  0 [get_ports rst_cfg_n]
set_input_delay -clock adc_clk  0 [get_ports rst_adc_n]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n rst_adc_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n rst_adc_n}]

# Sample FIFO write side and drop counter into core_clk: Gray pointers and
# counts pass two-flop synchronizers, FIFO data is read only after its pointer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks core_clk]

# FIFO read pointer back into adc_clk, through a two-flop synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_clk]

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# Scan ports carry no data in functional mode. They get half a period on the
# clock of their chain (eight core_clk chains, then cfg_clk, then adc_clk), so
# that no endpoint is left unchecked.
set core_scan_in {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
set_input_delay  {*}$core_edge -max [expr {$core_period / 2}] [get_ports $core_scan_in]
set_input_delay  {*}$core_edge -min 0                         [get_ports $core_scan_in]
set_input_delay  {*}$cfg_edge  -max [expr {$cfg_period / 2}]  [get_ports {scan_in[8]}]
set_input_delay  {*}$cfg_edge  -min 0                         [get_ports {scan_in[8]}]
set_input_delay  {*}$adc_edge  -max [expr {$adc_period / 2}]  [get_ports {scan_in[9]}]
set_input_delay  {*}$adc_edge  -min 0                         [get_ports {scan_in[9]}]

set core_scan_out {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
set_output_delay {*}$core_edge -max [expr {$core_period / 2}] [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0                         [get_ports $core_scan_out]
set_output_delay {*}$cfg_edge  -max [expr {$cfg_period / 2}]  [get_ports {scan_out[8]}]
set_output_delay {*}$cfg_edge  -min 0                         [get_ports {scan_out[8]}]
set_output_delay {*}$adc_edge  -max [expr {$adc_period / 2}]  [get_ports {scan_out[9]}]
set_output_delay {*}$adc_edge  -min 0                         [get_ports {scan_out[9]}]
