# ==============================================================================
# tools.mk               Tool commands for synthesis, layout and checks
# ==============================================================================

# ------------------------------------------------------------------------------
# Programs
# ------------------------------------------------------------------------------

SYNTH_EXE    ?= gatesyn
LAYOUT_EXE   ?= /usr/local/bin/laypnr
EQCHECK_EXE  ?= eqcheck
VIEWER_EXE   ?= openroad

PINNED        = taskset -c $(CPU_SET)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_EFFORT ?= medium

# $(1) output folder, $(2) RTL files
synthesize = mkdir -p $(1) && rm -rf $(1)/stages && \
	DESIGN_NAME=$(DESIGN_NAME) SYNTH_OUT_DIR=$(abspath $(1)) NUM_CORES=$(THREADS) \
	SYNTH_LIB_FILES="$(SLOW_LIB_FILES)" DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) RTL_FILES="$(abspath $(2))" \
	SIGNOFF_SDC_DIR=$(SIGNOFF_DIR) SYNTH_SDC=$(abspath $(SDC_FUNC)) SYNTH_EFFORT=$(SYNTH_EFFORT) TREE_LATENCY=$(TREE_LATENCY) \
	$(PINNED) $(SYNTH_EXE) --run-record $(1)/run_record.json tools/synth.tcl \
	    > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }; \
	grep -E "FLOW-04[0-2]|PROOF-001" $(1)/synth.log || true

$(SYNTH_NETLIST): $(BASE_RTL_FILES) $(SDC_FUNC) tools/synth.tcl
	$(call synthesize,$(SYNTH_DIR),$(BASE_RTL_FILES))

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The layout tool takes the stock flow's command line and scripts
ORFS_TOOL_VARS = OPENROAD_EXE=$(LAYOUT_EXE)

# laypnr's extract_parasitics drops its result on any short or open; the
# flow's own timing hooks take it anyway, so that a few faults at macro pins
# do not hide the timing of the rest
export EXTRACT_ARGS = -allow_connection_faults

# ------------------------------------------------------------------------------
# Equivalence of the last netlist of the flow with the RTL
# ------------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its working folder
EQ_DIR  ?= $(realpath $(BUILD_DIR))/eqcheck
EQ_LIBS  = $(filter-out $(foreach macro,$(MACROS),%/$(macro).lib),$(SLOW_LIB_FILES))
EQ_BOXES = $(filter $(foreach macro,$(MACROS),%/$(macro).lib),$(SLOW_LIB_FILES))
EQ_WALL ?= 900
EQ_ODB  ?= 3_3_place_gp.odb
EQ_STAGES ?= $(SYNTH_DIR)/stages

.PHONY: equivalence
equivalence: $(RESULTS)/$(EQ_ODB) $(RTL_FILES)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in $(EQ_DIR)/out
	$(LAYOUT) run RUN_SCRIPT=$(abspath flow/write_netlist.tcl) RUN_LOG_NAME_STEM=3_netlist \
	    NETLIST_ODB=$(EQ_ODB) NETLIST_OUT=$(EQ_DIR)/in/net_full.v > /dev/null
	python3 tools/drop_outputs.py $(EQ_DIR)/in/net_full.v $(EQ_DIR)/in/net.v $(DESIGN_NAME) scan_out
	$(if $(EQ_BREAK),python3 $(EQ_BREAK)/generate.py $(EQ_DIR)/in/net.v)
	$(SYNTH_EXE) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(filter %SEQ_RVT_SS_nldm_220123.lib,$(EQ_LIBS)) $(EQ_BOXES)) \
	    --remove-port scan_out --findings $(EQ_DIR)/in/ref.found -o $(EQ_DIR)/in/ref.v $(abspath $(RTL_FILES))
	cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
	  echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQ_LIBS) $(EQ_BOXES),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'cfg_clk', 'adc_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQ_WALL)"; \
	  echo "report_json: 'out/report.json'"; \
	  echo "log_file: 'out/eqcheck.log'"; } > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(PINNED) $(EQCHECK_EXE) --config job.yaml > out/run.log 2>&1; \
	    status=$$?; grep -E "Verdict" out/run.log; exit $$status

# The routed netlist too, with its clock tree, hold buffers and ECO stages
.PHONY: equivalence-final equivalence-final-bad
equivalence-final: $(RESULTS)/6_final.odb
	$(MAKE) --no-print-directory equivalence EQ_ODB=6_final.odb EQ_DIR=$(realpath $(BUILD_DIR))/eqcheck_final

# The check must reject the routed netlist with one gate changed
EQ_BAD_CASE = tests/cases/equivalence_gate_swapped

equivalence-final-bad: $(RESULTS)/6_final.odb
	if $(MAKE) --no-print-directory equivalence EQ_ODB=6_final.odb EQ_DIR=$(realpath $(BUILD_DIR))/eqcheck_bad \
	    EQ_BREAK=$(EQ_BAD_CASE) > $(BUILD_DIR)/equivalence_bad.log 2>&1; then \
	    echo "equivalence passed a changed netlist"; exit 1; fi
	grep -F "$$(cat $(EQ_BAD_CASE)/expected.txt)" $(realpath $(BUILD_DIR))/eqcheck_bad/out/run.log

# ------------------------------------------------------------------------------
# ECO: the patched layout against the new synthesized netlist
# ------------------------------------------------------------------------------

# Register by register, so that every differing point is named; the points
# go on to the next round of the patch. $(1) layout in the patch's variant,
# $(2) list of forced points, $(3) layout command of the variant, $(4) work
# folder, $(5) new synthesized netlist, $(6) new sources, $(7) optional file
# that collects counterexamples. Exit 0 equal, 1 points added, 2 otherwise.
patch_equivalence = rm -rf $(4) && mkdir -p $(4)/in $(4)/out && \
    $(3) run RUN_SCRIPT=$(abspath flow/write_netlist.tcl) RUN_LOG_NAME_STEM=7_netlist \
        NETLIST_ODB=$(1) NETLIST_OUT=$(abspath $(4))/in/layout_full.v > /dev/null && \
    python3 tools/drop_outputs.py $(4)/in/layout_full.v $(4)/in/layout.v $(DESIGN_NAME) scan_out && \
    sed 's/^module $(DESIGN_NAME)(/module $(DESIGN_NAME) (/' $(5) > $(4)/in/synth_full.v && \
    python3 tools/drop_outputs.py $(4)/in/synth_full.v $(4)/in/synth.v $(DESIGN_NAME) scan_out && \
    $(SYNTH_EXE) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(filter %SEQ_RVT_SS_nldm_220123.lib,$(EQ_LIBS)) $(EQ_BOXES)) \
        -o $(4)/in/ref.v $(abspath $(6))/rtl/*.sv > $(4)/ref.log 2>&1 && \
    { echo "input_paths:"; \
      echo "  - ['in/synth.v', 'in/ref.v.boxes']"; \
      echo "  - ['in/layout.v', 'in/ref.v.boxes']"; \
      echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
      echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
      echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQ_LIBS) $(EQ_BOXES),'$(lib)'))]"; \
      echo "registers: paired"; \
      echo "clock: ['core_clk', 'cfg_clk', 'adc_clk']"; \
      echo "control_rule: off"; \
      echo "constants: {scan_en: 0}"; \
      echo "threads: $(THREADS)"; \
      echo "budget_wall_s: $(EQ_WALL)"; \
      echo "report_json: 'out/report.json'"; \
      echo "log_file: 'out/eqcheck.log'"; } > $(4)/job.yaml && \
    (cd $$(realpath $(4)) && $(PINNED) $(EQCHECK_EXE) --config job.yaml > out/run.log 2>&1; \
        grep -E "Verdict" out/run.log); \
    python3 tools/eco_points.py $(4)/out/report.json $(2) $(2) $(7)

ECO_EQ   = $(ECO_DIR)/eqcheck
METAL_EQ = $(METAL_DIR)/eqcheck

eco_equivalence   = $(call patch_equivalence,$(1),$(2),$(ECO_LAYOUT),$(ECO_EQ),$(ECO_SYNTH),$(ECO_SOURCE))
metal_equivalence = $(call patch_equivalence,$(1),$(2),$(METAL_LAYOUT),$(METAL_EQ),$(METAL_SYNTH),$(METAL_SOURCE),$(3))

# ------------------------------------------------------------------------------
# Metal-only ECO: patch logic onto the spare cells' types
# ------------------------------------------------------------------------------

# $(1) patch module, $(2) mapped netlist
map_spares = SYNTH_LIB_FILES="$(filter %RVT_SS_nldm_211120.lib.gz %RVT_SS_nldm_220122.lib.gz,$(SLOW_LIB_FILES))" \
    SPARE_MASTERS="$(SPARE_MASTERS)" PATCH_VERILOG=$(abspath $(1)) PATCH_MAPPED=$(abspath $(2)) \
    $(PINNED) $(SYNTH_EXE) tools/spare_map.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }

# ------------------------------------------------------------------------------
# Four-state simulation for the project's checks
# ------------------------------------------------------------------------------

SIM_EXE ?= poppy

# $(1) file list, $(2) top
four_state_sim = $(PINNED) $(SIM_EXE) sim -f $(1) --top $(2) --threads $(THREADS)

# $(1) file list, $(2) tops, $(3) plusargs; the testbench sets no time unit
bench_sim = $(PINNED) $(SIM_EXE) sim -f $(1) $(addprefix --top ,$(2)) --threads $(THREADS) \
            --timescale 1ns/1ps $(3)

# The same on a netlist, with the cells' specify blocks off
bench_netlist_sim = $(call bench_sim,$(1),$(2),$(3)) -nospecify

# $(1) file list, $(2) top, $(3) plusargs, for netlists with the cells'
# specify blocks off
four_state_netlist_sim = $(PINNED) $(SIM_EXE) sim -f $(1) --top $(2) --threads $(THREADS) -nospecify $(3)
