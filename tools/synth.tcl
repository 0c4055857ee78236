# ==============================================================================
# synth.tcl              Synthesis of bcc with gatesyn
# ==============================================================================

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set top         $::env(DESIGN_NAME)
set out_dir     $::env(SYNTH_OUT_DIR)

set_thread_count $::env(NUM_CORES)

foreach lib $::env(SYNTH_LIB_FILES) {
    read_liberty $lib
}

# Flops without a scan twin, and cells the platform bars
set_dont_use $::env(DONT_USE_CELLS)

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port
set_port_buffer BUFx2_ASAP7_75t_R

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
set_wire_rc -signal -layer M3
set_wire_rc -clock  -layer M5

read_rtl -top $top -language 1800-2017 -ignore_assertions {*}$::env(RTL_FILES)

# Modules stay as instances so that layout and sign-off find macros and
# synchronizers by their RTL paths; logic is still optimized across them
set_keep_hierarchy -all -across

# Registers pair by name with the RTL, so the sign-off rtl check can follow them
set_register_policy keep
set_keep_registers

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# Ideal clocks at the expected tree delay, so that ports on ser_vclk, whose
# 250 ps latency stands for the same tree, are timed as after the tree
set_clock_latency $::env(TREE_LATENCY) [get_clocks {core_clk cfg_clk adc_clk}]

# Keep the regional gates even where an enable looks constant
set_dont_touch [get_cells -hierarchical *u_icg*]

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

file mkdir $out_dir/stages
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

report_results                 > $out_dir/synth_results.txt
report_cell_usage              > $out_dir/synth_cells.txt
report_estimate -path_count 20 > $out_dir/synth_estimate.txt
report_design_area

write_netlist $out_dir/bcc_synth.v
