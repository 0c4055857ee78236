# ==============================================================================
# bcc_shift.sdc          Scan shift mode constraints for bcc
# ==============================================================================
# Times in ps, capacitance in fF.

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The tester drives one shift clock into all three clock pins
create_clock -name scan_clk -period 10000 [get_ports {core_clk cfg_clk adc_clk}]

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

# Shift mode: every regional gate open and every SRAM chip enable low
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ------------------------------------------------------------------------------
# Ports (scan_clk)
# ------------------------------------------------------------------------------

set data_inputs [all_inputs -no_clocks]

set scan_edge [at_mean_arrival scan_clk]
set_input_delay  {*}$scan_edge -max 5000 $data_inputs
set_input_delay  {*}$scan_edge -min 0    $data_inputs
set_output_delay {*}$scan_edge -max 5000 [all_outputs]
set_output_delay {*}$scan_edge -min 0    [all_outputs]
