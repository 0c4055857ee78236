# ==============================================================================
# Makefile               Build targets for Shuozhou-BCC
# ==============================================================================

.DEFAULT_GOAL := place

DESIGN_NAME  = bcc
THREADS     ?= 8
CPU_SET     ?= 0-7

FLOW_HOME   ?= /opt/orfs/flow
SIGNOFF_DIR ?= /opt/signoff
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR      = $(PLATFORM_DIR)/lib/NLDM

BUILD_DIR   ?= build/flow
SYNTH_DIR    = $(BUILD_DIR)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/bcc_synth.v

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# Release 1.0 is the RTL in rtl/. Release 1.1 is rtl/, model/ and tb/ with
# the ECO patch applied, under build/eco/source (see ECO below).
RTL_DIR     ?= rtl
BENCH_ROOT  ?= .
RTL_PACKAGES = $(wildcard $(RTL_DIR)/*_pkg.sv)
RTL_FILES   ?= $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(wildcard $(RTL_DIR)/*.sv))

# Release 1.0's layout is always synthesized from rtl/
BASE_RTL_FILES = $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))

SDC_FUNC     = constraints/bcc_func.sdc
SDC_SHIFT    = constraints/bcc_shift.sdc

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

VT_TAGS      = R L SL
# Release 5.0 holds the measurement store in two 256x256 macros in place of
# the eight 256x64 banks of releases 1.0 to 4.0
WM_MACROS    = fakeram7_256x256 fakeram7_256x32 fakeram_256x128
MACROS       = $(if $(filter wm,$(FLOW_VARIANT)),$(WM_MACROS),fakeram_256x64 fakeram7_256x32 fakeram_256x128)

TECH_LEF     = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEF       = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef

vt_libs = $(foreach tag,$(VT_TAGS),$(foreach group,AO INVBUF OA SIMPLE SEQ,\
            $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(tag)VT_$(1)_nldm_2*.lib*)))
SLOW_LIB_FILES = $(call vt_libs,SS) $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# Clock tree insertion delay expected before the tree is built (ps)
TREE_LATENCY = 250

SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# ------------------------------------------------------------------------------
# Layout flow
# ------------------------------------------------------------------------------

# The variant base is the flow of release 1.0, eco the ECO of release 1.1 on
# its routed database, metal the metal-only ECO of release 1.2 and lp the new
# base layout of release 2.0. The project checks run on any of them.
FLOW_VARIANT ?= base
LAYOUT_HOME  = $(abspath $(BUILD_DIR)/layout)
BASE_RESULTS = $(LAYOUT_HOME)/results/asap7/bcc/base
RESULTS      = $(LAYOUT_HOME)/results/asap7/bcc/$(FLOW_VARIANT)
LOGS         = $(LAYOUT_HOME)/logs/asap7/bcc/$(FLOW_VARIANT)
REPORTS      = $(LAYOUT_HOME)/reports/asap7/bcc/$(FLOW_VARIANT)

# The platform sets its own list, so this one goes on the command line
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQx4*

# Releases 2.0 to 5.0 run the whole flow again, each from its own netlist
LP_DIR       = build/lp
LP_SYNTH     = $(LP_DIR)/synth/bcc_synth.v
HS_DIR       = build/hs
HS_SYNTH     = $(HS_DIR)/synth/bcc_synth.v
AR_DIR       = build/ar
AR_SYNTH     = $(AR_DIR)/synth/bcc_synth.v
WM_DIR       = build/wm
WM_SYNTH     = $(WM_DIR)/synth/bcc_synth.v
FLOW_NETLIST = $(if $(filter lp,$(FLOW_VARIANT)),$(LP_SYNTH),$(if $(filter hs,$(FLOW_VARIANT)),$(HS_SYNTH),\
               $(if $(filter ar,$(FLOW_VARIANT)),$(AR_SYNTH),$(if $(filter wm,$(FLOW_VARIANT)),$(WM_SYNTH),\
               $(SYNTH_NETLIST)))))

# Release 5.0 places its pins where release 4.0's routed layout has them
SOCKET_DEF = $(LAYOUT_HOME)/results/asap7/bcc/ar/6_final.def

LAYOUT = $(PINNED) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(LAYOUT_HOME) \
         FLOW_HOME=$(FLOW_HOME) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(THREADS) $(ORFS_TOOL_VARS) \
         SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) \
         DONT_USE_CELLS="$(LAYOUT_DONT_USE)" $(if $(filter wm,$(FLOW_VARIANT)),SOCKET_DEF=$(SOCKET_DEF))

comma := ,
space := $(subst ,, )

include tools/tools.mk

# The flow's own rules exist only for releases 1.0 and 2.0 to 5.0, so that a
# check run on an ECO variant can never start the flow there
ifneq ($(filter base lp hs ar wm,$(FLOW_VARIANT)),)

$(RESULTS)/1_2_yosys.v: $(FLOW_NETLIST)
	mkdir -p $(RESULTS)
	cp $< $@

$(RESULTS)/1_2_yosys.sdc: $(SDC_FUNC)
	mkdir -p $(RESULTS)
	cp $< $@

.PHONY: synth floorplan global-place place
synth: $(FLOW_NETLIST)
floorplan: $(RESULTS)/2_floorplan.odb
global-place: $(RESULTS)/3_3_place_gp.odb
place: $(RESULTS)/3_place.odb

# Each stage starts again only when its input or its own scripts changed
$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc
	$(LAYOUT) do-1_synth

$(RESULTS)/2_1_floorplan.odb: $(RESULTS)/1_synth.odb flow/config.mk flow/pre_floorplan.tcl \
                              flow/tree_latency.tcl flow/scan_replace.tcl
	$(LAYOUT) do-2_1_floorplan

$(RESULTS)/2_2_floorplan_macro.odb: $(RESULTS)/2_1_floorplan.odb flow/floorplan.tcl \
                                    $(if $(filter wm,$(FLOW_VARIANT)),$(SOCKET_DEF))
	$(LAYOUT) do-2_2_floorplan_macro

# A check of release 5.0 run alone, as in CI, builds release 4.0's layout
# first
ifeq ($(FLOW_VARIANT),wm)
$(SOCKET_DEF):
	$(MAKE) --no-print-directory FLOW_VARIANT=ar $@ $(basename $@).gds
endif

$(RESULTS)/2_3_floorplan_tapcell.odb: $(RESULTS)/2_2_floorplan_macro.odb
	$(LAYOUT) do-2_3_floorplan_tapcell

$(RESULTS)/2_floorplan.odb: $(RESULTS)/2_3_floorplan_tapcell.odb flow/pdn.tcl
	$(LAYOUT) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb flow/scan_stitch.tcl
	$(LAYOUT) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_4_place_resized.odb: $(RESULTS)/3_3_place_gp.odb flow/place_repair.tcl flow/port_cells.tcl
	$(LAYOUT) do-3_4_place_resized

$(RESULTS)/3_place.odb: $(RESULTS)/3_4_place_resized.odb flow/place_spares.tcl flow/spare_cells.tcl
	$(LAYOUT) do-3_5_place_dp do-3_place do-3_place.sdc

# ------------------------------------------------------------------------------
# Clock tree, routing and final layout
# ------------------------------------------------------------------------------

CTS_SCRIPTS   = flow/clock_trunk.tcl flow/clock_repair.tcl flow/clock_balance.tcl flow/clock_latency.tcl
ROUTE_SCRIPTS = flow/route_report.tcl flow/east_hold.tcl

.PHONY: cts route final
cts:   $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.def $(RESULTS)/6_final.gds

# Releases 3.0 to 5.0 also repair hold in shift mode,
# against the shift constraints, in a session of its own
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(CTS_SCRIPTS) $(SDC_FUNC) flow/config.mk flow/shift_hold.tcl
	$(LAYOUT) do-4_1_cts do-4_cts
	$(if $(filter hs ar wm,$(FLOW_VARIANT)),$(LAYOUT) run RUN_SCRIPT=$(abspath flow/shift_hold.tcl) RUN_LOG_NAME_STEM=4_2_shift_hold)

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(ROUTE_SCRIPTS)
	$(LAYOUT) do-5_1_grt

# Releases 4.0 and 5.0 move the port cells that placement left away from
# their pins on the routed database, ahead of the fill cells, and release
# 5.0 balances its east outputs again after that. Release 5.0 moves a cell
# that gains PORT_ECO_GAIN_WM um or more, where release 4.0 keeps 5 um: on
# the layout of the fourth mend cfg_clk's first delay stage gained 4.0 um
# to its target and lay 11.31 um from its pin, over make port-cells' 11.00. Release 5.0 then takes the
# delay buffers of any cw output still under EAST_TRIM_HOLD ps of hold, in
# the flow's reading, to slower twins (r35). The flow reads these outputs up
# to about 2 ps better than sign-off does. flow/scan_slew.tcl, the scan
# enable stage of release 3.0's layout of commit 639d0f1, is not run: the
# layout of the fourth mend has no scan enable net over its target.
EAST_TRIM_HOLD   = 4.0
PORT_ECO_GAIN_WM = 3.5

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb flow/port_eco.tcl flow/east_again.tcl flow/east_trim.tcl
	$(LAYOUT) do-5_2_route
	$(if $(filter ar wm,$(FLOW_VARIANT)),$(LAYOUT) run RUN_SCRIPT=$(abspath flow/port_eco.tcl) RUN_LOG_NAME_STEM=5_2_port_eco \
	    PORT_ECO_GAIN=$(if $(filter wm,$(FLOW_VARIANT)),$(PORT_ECO_GAIN_WM)))
	$(if $(filter wm,$(FLOW_VARIANT)),$(LAYOUT) run RUN_SCRIPT=$(abspath flow/east_again.tcl) RUN_LOG_NAME_STEM=5_2_east_again)
	$(if $(filter wm,$(FLOW_VARIANT)),$(LAYOUT) run RUN_SCRIPT=$(abspath flow/east_trim.tcl) RUN_LOG_NAME_STEM=5_2_east_trim \
	    EAST_TRIM_HOLD=$(EAST_TRIM_HOLD))
	$(LAYOUT) do-5_3_fillcell do-5_route do-5_route.sdc

$(RESULTS)/6_final.def: $(RESULTS)/5_route.odb flow/final_setup.tcl
	$(LAYOUT) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def
	$(LAYOUT) do-gds

# Written by the same stages as the final DEF
$(RESULTS)/6_final.v $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef: $(RESULTS)/6_final.def

endif

ROUTED_IMAGE ?= $(abspath $(BUILD_DIR))/routed.png

.PHONY: routed-image
routed-image: $(RESULTS)/6_final.def
	$(LAYOUT) run OPENROAD_EXE=$$(command -v $(VIEWER_EXE)) OPENROAD_ARGS="-no_init -gui -threads 2" \
	    QT_QPA_PLATFORM=offscreen RUN_SCRIPT=$(abspath flow/routed_image.tcl) \
	    RUN_LOG_NAME_STEM=6_image ROUTED_IMAGE=$(ROUTED_IMAGE) $(ROUTED_IMAGE_ENV)
	for image in $(basename $(ROUTED_IMAGE)) $(basename $(ROUTED_IMAGE))_clock; do \
	    convert $$image.png -resize 272x $${image}_small.png || exit 1; done

# Global-route congestion of the tree stage, drawn by the viewer from a DEF
CONGESTION_IMAGE ?= $(abspath $(BUILD_DIR))/congestion_$(FLOW_VARIANT).png

# Release 5.0's wide-bank channel with both macros' pin edges, in um
CONGESTION_ZOOM  = $(if $(filter wm,$(FLOW_VARIANT)),CONGESTION_ZOOM="28.0 144.0 63.0 236.0")

.PHONY: congestion-image
congestion-image: $(RESULTS)/4_cts.odb flow/cts_def.tcl flow/congestion_image.tcl
	$(LAYOUT) run RUN_SCRIPT=$(abspath flow/cts_def.tcl) RUN_LOG_NAME_STEM=4_cts_def
	$(LAYOUT) run OPENROAD_EXE=$$(command -v $(VIEWER_EXE)) OPENROAD_ARGS="-no_init -gui -threads 2" \
	    QT_QPA_PLATFORM=offscreen RUN_SCRIPT=$(abspath flow/congestion_image.tcl) RUN_LOG_NAME_STEM=4_congestion_image \
	    CONGESTION_DEF=$(RESULTS)/4_cts.def CONGESTION_IMAGE=$(CONGESTION_IMAGE) \
	    CONGESTION_REPORT=$(basename $(CONGESTION_IMAGE)).rpt $(CONGESTION_ZOOM)
	sed -n '/Final congestion report/,/Total wirelength/p' $(LOGS)/4_congestion_image.log

# ------------------------------------------------------------------------------
# Clock trunk report
# ------------------------------------------------------------------------------

TRUNK_ODB     ?= 6_final.odb
TRUNK_REPORT   = $(BUILD_DIR)/trunk_report.txt
TRUNK_BAD_CASE = tests/cases/trunk_report_missing

# Release 5.0 must show exactly its seven SRAM gates
TRUNK_SRAM_GATES = $(if $(filter wm,$(FLOW_VARIANT)),7)

trunk_check = $(LAYOUT) run RUN_SCRIPT=$(abspath flow/trunk_report.tcl) RUN_LOG_NAME_STEM=$(2) \
              TRUNK_CHECK=$(abspath $(1)) $(if $(TRUNK_SRAM_GATES),TRUNK_SRAM_GATES=$(TRUNK_SRAM_GATES))

.PHONY: trunk-report trunk-report-bad
trunk-report: $(RESULTS)/$(TRUNK_ODB)
	rm -f $(TRUNK_REPORT)
	echo "# Clock trunk report of bcc, generated by make trunk-report (flow/trunk_report.tcl)" > $(TRUNK_REPORT)
	echo "# from $(TRUNK_ODB), times in ps" >> $(TRUNK_REPORT)
	for mode in func shift; do for corner in slow fast; do \
	    part=$(abspath $(BUILD_DIR))/trunk_$${mode}_$${corner}.part; \
	    $(LAYOUT) run RUN_SCRIPT=$(abspath flow/trunk_report.tcl) RUN_LOG_NAME_STEM=trunk_$${mode}_$${corner} \
	        CORNERS=$$corner TRUNK_MODE=$$mode TRUNK_SDC=$(abspath constraints/bcc_$$mode.sdc) \
	        TRUNK_ODB=$(RESULTS)/$(TRUNK_ODB) TRUNK_PART=$$part > /dev/null || exit 1; \
	    cat $$part >> $(TRUNK_REPORT); \
	done; done
	$(MAKE) --no-print-directory idle-power > /dev/null || true
	echo "# idle power, standard cells at the typical corner, from make idle-power" >> $(TRUNK_REPORT)
	echo "[idle power]" >> $(TRUNK_REPORT)
	grep -E "^(load_window_ns|idle_window_ns|load_cell_mw|idle_cell_mw|idle_load_pct) " $(POWER_RESULT) >> $(TRUNK_REPORT) || true
	$(call trunk_check,$(TRUNK_REPORT),trunk_check) > /dev/null || status=1; \
	grep "TRUNK REPORT" $(LOGS)/trunk_check.log; exit $${status:-0}

# The check must reject a report with a section missing and a line cut short
trunk-report-bad: $(TRUNK_REPORT)
	mkdir -p $(BUILD_DIR)/cases
	python3 $(TRUNK_BAD_CASE)/generate.py $< $(BUILD_DIR)/cases/trunk_report_bad.txt
	if $(call trunk_check,$(BUILD_DIR)/cases/trunk_report_bad.txt,trunk_check_bad) > /dev/null; then \
	    echo "trunk report check passed a broken report"; exit 1; fi
	grep "TRUNK REPORT FAILED" $(LOGS)/trunk_check_bad.log
	while read -r line; do \
	    grep -q -F "$$line" $(LOGS)/trunk_check_bad.log || { echo "not reported: $$line"; exit 1; }; \
	done < $(TRUNK_BAD_CASE)/expected.txt

# The check must reject a report of a layout with SRAM gates whose slow
# section is missing and whose fast section has lost a gate. Release 5.0's
# report also gives release 4.0's 13 SRAM gates in place of its own seven.
TRUNK_SRAM_BAD_CASE = tests/cases/trunk_report_sram_missing
TRUNK_SRAM_BAD_ARGS = $(if $(filter wm,$(FLOW_VARIANT)),13)
TRUNK_SRAM_EXPECTED = $(TRUNK_SRAM_BAD_CASE)/expected$(if $(filter wm,$(FLOW_VARIANT)),_wide).txt

.PHONY: trunk-report-sram-bad
trunk-report-sram-bad: $(TRUNK_REPORT)
	mkdir -p $(BUILD_DIR)/cases
	python3 $(TRUNK_SRAM_BAD_CASE)/generate.py $< $(BUILD_DIR)/cases/trunk_report_sram_bad.txt $(TRUNK_SRAM_BAD_ARGS)
	if $(call trunk_check,$(BUILD_DIR)/cases/trunk_report_sram_bad.txt,trunk_check_sram_bad) > /dev/null; then \
	    echo "trunk report check passed a report without its SRAM gates"; exit 1; fi
	grep "TRUNK REPORT FAILED" $(LOGS)/trunk_check_sram_bad.log
	while read -r line; do \
	    grep -q -F "$$line" $(LOGS)/trunk_check_sram_bad.log || { echo "not reported: $$line"; exit 1; }; \
	done < $(TRUNK_SRAM_EXPECTED)

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

VIEWS_DIR     ?= build/views/$(FLOW_VARIANT)
VIEWS_WORK    ?= $(VIEWS_DIR)_work
VIEWS_LOGS     = $(abspath $(VIEWS_WORK))/logs
VIEWS_MODES    = func shift
VIEWS_CORNERS  = slow fast typ
VIEWS_FILES    = bcc.gds bcc.lef bcc.v bcc_pg.v $(foreach corner,$(VIEWS_CORNERS),bcc_$(corner).spef) \
                 $(foreach mode,$(VIEWS_MODES),bcc_$(mode).sdc $(foreach corner,$(VIEWS_CORNERS),bcc_$(mode)_$(corner).lib))
VIEWS_CLOCKS   = core_clk cfg_clk adc_clk
VIEWS_TIMEOUT ?= 900
VIEWS_BAD_CASE = tests/cases/views_broken

# The views take the routed results as they stand. Spelled relative, these
# paths match no rule of the flow, so a stale flow is never run from here.
ROUTED = $(BUILD_DIR)/layout/results/asap7/bcc/$(FLOW_VARIANT)

$(ROUTED)/6_final.%:
	@echo "VIEWS FAILED: $@ is missing, run make final first"; exit 1

# The flow lists no typical libraries. The platform has them for every Vt,
# and the SRAMs have only their one typical view.
VIEWS_LIBS = TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'

# $(1) log name, $(2) settings of the session
write_views = rm -f $@; mkdir -p $(VIEWS_DIR) $(VIEWS_LOGS); \
    timeout $(VIEWS_TIMEOUT) $(LAYOUT) run RUN_SCRIPT=$(abspath flow/write_views.tcl) LOG_DIR=$(VIEWS_LOGS) \
        RUN_LOG_NAME_STEM=$(1) $(VIEWS_LIBS) $(2) > /dev/null || { tail -20 $(VIEWS_LOGS)/$(1).log; rm -f $@; exit 1; }

# $(1) mode; the corner is the stem
write_model = $(call write_views,views_$(1)_$*,CORNERS=$* VIEWS_SPEF=$(abspath $<) \
    VIEWS_SDC=$(abspath $(VIEWS_WORK)/bcc_$(1)_model.sdc) VIEWS_LIBERTY=$(abspath $@))

# $(1) folder of views, $(2) log name, $(3) parts of the check
check_views = timeout $(VIEWS_TIMEOUT) $(LAYOUT) run RUN_SCRIPT=$(abspath flow/check_views.tcl) LOG_DIR=$(VIEWS_LOGS) \
    RUN_LOG_NAME_STEM=$(2) VIEWS_CHECK=$(abspath $(1)) VIEWS_CHECK_PARTS="$(3)" \
    VIEWS_FILES="$(VIEWS_FILES)" VIEWS_CLOCKS="$(VIEWS_CLOCKS)" > /dev/null; run_status=$$?; \
    grep -h "^VIEWS CHECK" $(VIEWS_LOGS)/$(2).log || echo "VIEWS CHECK FAILED: no result in $(2).log"; \
    test $$run_status = 0 && grep -q "^VIEWS CHECK PASSED" $(VIEWS_LOGS)/$(2).log

# $(1) folder of views, $(2) log name prefix. The GDS is a copy of the flow's
# and is only looked for, the router reads back the rest.
check_all_views = status=0; \
    test -s $(1)/bcc.gds || { echo "VIEWS CHECK FAILED: bcc.gds is missing or empty"; status=1; }; \
    { $(call check_views,$(1),$(2),abstract models netlist parasitics constraints); } || status=1; \
    { $(call check_views,$(1),$(2)_pg,netlist_pg); } || status=1; \
    exit $$status

.PHONY: views views-bad
views: $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES))
	@$(call check_all_views,$(VIEWS_DIR),views_check)

$(VIEWS_DIR)/bcc.gds: $(ROUTED)/6_final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/bcc.lef: $(ROUTED)/6_final.odb flow/write_views.tcl
	$(call write_views,views_lef,VIEWS_LEF=$(abspath $@))

$(VIEWS_DIR)/bcc.v: $(ROUTED)/6_final.odb flow/write_views.tcl
	$(call write_views,views_netlist,VIEWS_NETLIST=$(abspath $@))

$(VIEWS_DIR)/bcc_pg.v: $(ROUTED)/6_final.odb flow/write_views.tcl
	$(call write_views,views_netlist_pg,VIEWS_NETLIST_PG=$(abspath $@))

$(VIEWS_DIR)/bcc_%.spef: $(ROUTED)/6_final.odb flow/write_views.tcl
	$(call write_views,views_spef_$*,CORNERS=$* VIEWS_SPEF_OUT=$(abspath $@))

# The timing model counts the driving cell of the clock port into every arc,
# so the model is written from a copy of the SDC without driving cells
$(VIEWS_WORK)/bcc_%_model.sdc: constraints/bcc_%.sdc
	mkdir -p $(VIEWS_WORK)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@

# One session for each mode and corner, because with several corners loaded
# the fast model takes the slow clock-to-output
$(VIEWS_DIR)/bcc_func_%.lib: $(VIEWS_DIR)/bcc_%.spef $(VIEWS_WORK)/bcc_func_model.sdc flow/write_views.tcl
	$(call write_model,func)

$(VIEWS_DIR)/bcc_shift_%.lib: $(VIEWS_DIR)/bcc_%.spef $(VIEWS_WORK)/bcc_shift_model.sdc flow/write_views.tcl
	$(call write_model,shift)

$(VIEWS_DIR)/bcc_%.sdc: constraints/bcc_%.sdc $(VIEWS_DIR)/bcc_slow.spef $(VIEWS_DIR)/bcc_fast.spef flow/write_views.tcl
	$(call write_views,views_sdc_$*,CORNERS="slow fast" VIEWS_SDC=$(abspath $<) VIEWS_SDC_OUT=$(abspath $@) \
	    VIEWS_SPEF="$(abspath $(VIEWS_DIR)/bcc_slow.spef $(VIEWS_DIR)/bcc_fast.spef)")

# The check must reject an abstract without a pin, a SPEF with a net renamed,
# a model without its clock pin, constraints on a missing port and a missing
# SPEF
views-bad: views
	@python3 $(VIEWS_BAD_CASE)/generate.py $(VIEWS_DIR) $(VIEWS_WORK)/cases/views_broken
	@if ($(call check_all_views,$(VIEWS_WORK)/cases/views_broken,views_check_bad)) > $(VIEWS_WORK)/views_bad.log; then \
	    cat $(VIEWS_WORK)/views_bad.log; echo "view check passed broken views"; exit 1; fi
	@cat $(VIEWS_WORK)/views_bad.log
	@while read -r line; do \
	    grep -q -F "$$line" $(VIEWS_WORK)/views_bad.log || { echo "not reported: $$line"; exit 1; }; \
	done < $(VIEWS_BAD_CASE)/expected.txt

# ------------------------------------------------------------------------------
# Pins of the abstract against an earlier release's
# ------------------------------------------------------------------------------

# The ECO keeps every pin, so the abstract of release 1.1 must have release
# 1.0's pins exactly. Release 5.0 is a drop-in for release 4.0, so its
# abstract must have release 4.0's outline and pins.
VIEWS_BASE_LEF = build/views/base/bcc.lef
VIEWS_AR_LEF   = build/views/ar/bcc.lef
LEF_REFERENCE  = $(if $(filter wm,$(FLOW_VARIANT)),$(VIEWS_AR_LEF),$(VIEWS_BASE_LEF))
LEF_BAD_CASE   = tests/cases/lef_pin_moved

ifneq ($(FLOW_VARIANT),base)
$(VIEWS_BASE_LEF): $(BASE_RESULTS)/6_final.odb flow/write_views.tcl
	mkdir -p $(dir $@)
	$(call write_views,views_lef_base,VIEWS_LEF=$(abspath $@) FLOW_VARIANT=base)
endif

# The same abstract as make views FLOW_VARIANT=ar writes
ifeq ($(FLOW_VARIANT),wm)
$(VIEWS_AR_LEF): $(LAYOUT_HOME)/results/asap7/bcc/ar/6_final.odb flow/write_views.tcl
	mkdir -p $(dir $@)
	$(call write_views,views_lef_ar,VIEWS_LEF=$(abspath $@) FLOW_VARIANT=ar)
endif

.PHONY: lef-pins lef-pins-bad
lef-pins: $(VIEWS_DIR)/bcc.lef $(LEF_REFERENCE)
	@python3 scripts/lef_pins.py $(LEF_REFERENCE) $(VIEWS_DIR)/bcc.lef $(DESIGN_NAME)

# The check must reject an abstract with one pin moved along its edge
lef-pins-bad: $(VIEWS_DIR)/bcc.lef $(LEF_REFERENCE)
	@mkdir -p $(VIEWS_WORK)/cases
	@python3 $(LEF_BAD_CASE)/generate.py $(VIEWS_DIR)/bcc.lef $(VIEWS_WORK)/cases/bcc_pin_moved.lef
	@if python3 scripts/lef_pins.py $(LEF_REFERENCE) $(VIEWS_WORK)/cases/bcc_pin_moved.lef $(DESIGN_NAME) \
	        > $(VIEWS_WORK)/lef_pins_bad.log; then \
	    cat $(VIEWS_WORK)/lef_pins_bad.log; echo "pin check passed a moved pin"; exit 1; fi
	@cat $(VIEWS_WORK)/lef_pins_bad.log
	@grep -q -F "$$(cat $(LEF_BAD_CASE)/expected.txt)" $(VIEWS_WORK)/lef_pins_bad.log

# ------------------------------------------------------------------------------
# Slack of the timing models against the routed block
# ------------------------------------------------------------------------------

MODEL_SLACK  = $(VIEWS_WORK)/model_slack.txt
MODEL_PORTS  = $(VIEWS_WORK)/model_ports.txt
MODEL_REPORT = $(VIEWS_WORK)/model_report.txt
SLACK_PARTS  = $(abspath $(VIEWS_WORK))/slack
SLACK_ROW    = "%-6s %-6s %-11s %9s %9s %7s %9s %9s %7s\n"

# $(1) mode, $(2) corner, $(3) routed or model
model_slack = timeout $(VIEWS_TIMEOUT) $(LAYOUT) run RUN_SCRIPT=$(abspath flow/model_slack.tcl) LOG_DIR=$(VIEWS_LOGS) \
    RUN_LOG_NAME_STEM=views_slack_$(1)_$(2)_$(3) $(VIEWS_LIBS) CORNERS=$(2) SLACK_MODE=$(1) SLACK_VIEW=$(3) \
    SLACK_SDC=$(abspath constraints/bcc_$(1).sdc) SLACK_VIEWS=$(abspath $(VIEWS_DIR)) SLACK_PARTS=$(SLACK_PARTS) \
    > /dev/null || { tail -20 $(VIEWS_LOGS)/views_slack_$(1)_$(2)_$(3).log; exit 1; }

# The header names the layout and says where the slack counts from: both
# views take each port's budget from the clock at the port, not from the mean
# clock arrival at the registers as sign-off does, so a slack here is not
# sign-off's and only the difference between the views is a finding
.PHONY: model-slack
model-slack: $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES)) $(ROUTED)/6_final.def
	rm -rf $(SLACK_PARTS) && mkdir -p $(SLACK_PARTS) $(VIEWS_LOGS)
	{ echo "# Timing models against the routed block, by make model-slack FLOW_VARIANT=$(FLOW_VARIANT)$(if $(SPEED_GRADE), SPEED_GRADE=$(SPEED_GRADE))"; \
	  echo "# at commit $$(git describe --always --dirty --abbrev=7 2>/dev/null || echo unknown), final DEF md5 $$(md5sum < $(ROUTED)/6_final.def | cut -c1-8)"; \
	  echo "# Slack in ps, counted in both views from the clock at the port, since the model has no clock"; \
	  echo "# tree, and not from the mean clock arrival at the port registers that sign-off uses. The"; \
	  echo "# slacks are therefore not sign-off's, and only diff (the model's less the routed block's) is"; \
	  echo "# meaningful."; \
	  printf $(SLACK_ROW) mode corner group setup model diff hold model diff; } > $(MODEL_SLACK)
	for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS); do \
	    $(call model_slack,$${mode},$${corner},routed); \
	    $(call model_slack,$${mode},$${corner},model); \
	    cat $(SLACK_PARTS)/$${mode}_$${corner}.rows >> $(MODEL_SLACK) || exit 1; \
	done; done
	python3 scripts/model_ports.py $(SLACK_PARTS) "$(VIEWS_MODES)" "$(VIEWS_CORNERS)" > $(MODEL_PORTS)
	{ cat $(MODEL_SLACK); echo; cat $(MODEL_PORTS); } > $(MODEL_REPORT)
	cat $(MODEL_REPORT)

# ------------------------------------------------------------------------------
# Failing paths by class
# ------------------------------------------------------------------------------

# Setup at the slow corner and hold at the fast one, each mode and corner in
# a session of its own, on any stage of the flow (extracted wires once routed)
CLASS_ODB    ?= 6_final.odb
CLASS_SPEF   ?= $(if $(filter 6_final.odb,$(CLASS_ODB)),$(RESULTS)/6_final.spef)
CLASS_DIR    ?= $(BUILD_DIR)/path_classes/$(FLOW_VARIANT)
CLASS_RUNS    = func:slow:setup shift:slow:setup func:fast:hold shift:fast:hold

path_class = $(LAYOUT) run RUN_SCRIPT=$(abspath flow/path_classes.tcl) LOG_DIR=$(abspath $(CLASS_DIR)) \
    RUN_LOG_NAME_STEM=$(1)_$(2)_$(3) CORNERS=$(2) CLASS_MODE=$(1) CLASS_CHECK=$(3) CLASS_ODB=$(CLASS_ODB) \
    CLASS_SDC=$(abspath constraints/bcc_$(1).sdc) CLASS_SPEF=$(CLASS_SPEF) \
    CLASS_REPORT=$(abspath $(CLASS_DIR))/$(1)_$(2)_$(3).rpt > /dev/null

.PHONY: path-classes
path-classes: $(RESULTS)/$(CLASS_ODB)
	rm -rf $(CLASS_DIR) && mkdir -p $(CLASS_DIR)
	for run in $(CLASS_RUNS); do set -- $$(echo $$run | tr : ' '); \
	    ( $(call path_class,$$1,$$2,$$3) || echo "$$run FAILED" > $(CLASS_DIR)/$$1_$$2_$$3.failed ) & \
	done; wait
	@! ls $(CLASS_DIR)/*.failed 2> /dev/null
	@for run in $(CLASS_RUNS); do set -- $$(echo $$run | tr : ' '); \
	    sed -n '/^# worst paths/q;p' $(CLASS_DIR)/$$1_$$2_$$3.rpt; echo; done

# ------------------------------------------------------------------------------
# Flow gate after global placement
# ------------------------------------------------------------------------------

# Names in the SDC that match nothing are only warnings of the timer
UNMATCHED = 'WARNING STA-[0-9]+\].*(not found|does nothing)'
CHECK_SDC_DIR ?= constraints

.PHONY: flow-check
flow-check: $(RESULTS)/3_3_place_gp.odb
	@for mode in func shift; do \
	    sdc=$(abspath $(CHECK_SDC_DIR))/bcc_$$mode.sdc; \
	    $(LAYOUT) run RUN_SCRIPT=$(abspath flow/flow_checks.tcl) RUN_LOG_NAME_STEM=3_check_$$mode \
	        CHECK_ODB=3_3_place_gp.odb CHECK_SDC=$$sdc > /dev/null || status=1; \
	    grep -E "FLOW CHECK|Warning: There" $(LOGS)/3_check_$$mode.log | sed "s/^/$$mode: /"; \
	    if grep -qE $(UNMATCHED) $(LOGS)/3_check_$$mode.log; then \
	        grep -E $(UNMATCHED) $(LOGS)/3_check_$$mode.log | sed "s/^/$$mode: SDC matches nothing: /"; status=1; \
	    fi; \
	done; exit $${status:-0}

# ------------------------------------------------------------------------------
# Placed results for review
# ------------------------------------------------------------------------------

.PHONY: place-timing
place-timing: $(RESULTS)/3_place.odb
	$(LAYOUT) run RUN_SCRIPT=$(abspath flow/placed_timing.tcl) RUN_LOG_NAME_STEM=3_timing_func \
	    TIMING_MODE=func  TIMING_SDC=$(abspath $(SDC_FUNC))
	$(LAYOUT) run RUN_SCRIPT=$(abspath flow/placed_timing.tcl) RUN_LOG_NAME_STEM=3_timing_shift \
	    TIMING_MODE=shift TIMING_SDC=$(abspath $(SDC_SHIFT))

.PHONY: place-review
place-review: place-timing $(RESULTS)/3_place.def
	$(LAYOUT) run OPENROAD_EXE=$$(command -v $(VIEWER_EXE)) OPENROAD_ARGS="-no_init -gui -threads 2" \
	    QT_QPA_PLATFORM=offscreen RUN_SCRIPT=$(abspath flow/placed_image.tcl) \
	    RUN_LOG_NAME_STEM=3_image PLACED_IMAGE=$(abspath $(BUILD_DIR))/placed.png
	cp $(REPORTS)/placed_timing_func.rpt $(REPORTS)/placed_timing_shift.rpt $(BUILD_DIR)/
	sed -n '/Final congestion report/,/Total wirelength/p' $(LOGS)/3_review.log > $(BUILD_DIR)/placed_congestion.txt
	cp $(RESULTS)/3_place.def $(BUILD_DIR)/placed.def

# ------------------------------------------------------------------------------
# Floorplan and scan check
# ------------------------------------------------------------------------------

# Utilization of core area by cells, taps and macros, and height over width
# of core and die. Releases 4.0 and 5.0 in the smaller core have bands of
# their own (Design Plan, sections 16.2 and 17.2), and release 5.0 has 7
# macros where the others have 13.
START_UTIL     ?= $(if $(filter ar,$(FLOW_VARIANT)),0.615 0.635,$(if $(filter wm,$(FLOW_VARIANT)),0.612 0.632,0.520 0.540))
PLACED_UTIL    ?= $(if $(filter ar,$(FLOW_VARIANT)),0.625 0.655,$(if $(filter wm,$(FLOW_VARIANT)),0.622 0.652,0.530 0.560))
OUTLINE_ASPECT ?= 1.80 2.20
OUTLINE_MACROS ?= $(if $(filter wm,$(FLOW_VARIANT)),7,13)
BAD_CASE        = tests/cases/floorplan_macro_mx
UTIL_BAD_CASE   = tests/cases/floorplan_core_wide

# $(1) stage (floorplan or placed), $(2) DEF, $(3) log name
check_floorplan = $(LAYOUT) run RUN_SCRIPT=$(abspath flow/check_floorplan.tcl) RUN_LOG_NAME_STEM=$(3) \
                  CHECK_STAGE=$(1) CHECK_DEF=$(abspath $(2)) CHECK_ASPECT="$(OUTLINE_ASPECT)" \
                  CHECK_UTIL="$(if $(filter floorplan,$(1)),$(START_UTIL),$(PLACED_UTIL))" CHECK_MACROS=$(OUTLINE_MACROS)

ifneq ($(filter base lp hs ar wm,$(FLOW_VARIANT)),)
$(RESULTS)/2_floorplan.def: $(RESULTS)/2_floorplan.odb flow/floorplan_def.tcl
	$(LAYOUT) run RUN_SCRIPT=$(abspath flow/floorplan_def.tcl) RUN_LOG_NAME_STEM=2_floorplan_def

$(RESULTS)/3_place.def: $(RESULTS)/3_place.odb flow/placed_review.tcl
	$(LAYOUT) run RUN_SCRIPT=$(abspath flow/placed_review.tcl) RUN_LOG_NAME_STEM=3_review
endif

.PHONY: floorplan-check floorplan-check-bad floorplan-check-util-bad
floorplan-check: $(RESULTS)/2_floorplan.def $(RESULTS)/3_place.def
	$(call check_floorplan,floorplan,$<,2_floorplan_check) > /dev/null || status=1; \
	$(call check_floorplan,placed,$(word 2,$^),3_floorplan_check) > /dev/null || status=1; \
	grep -h -E "^(utilization|aspect|chain|FLOORPLAN CHECK)" $(LOGS)/2_floorplan_check.log \
	    $(LOGS)/3_floorplan_check.log; exit $${status:-0}

# The check must reject a layout with a codebook mirrored about X
floorplan-check-bad: $(RESULTS)/3_place.def
	mkdir -p $(BUILD_DIR)/cases
	python3 $(BAD_CASE)/generate.py $< $(BUILD_DIR)/cases/macro_mx.def
	if $(call check_floorplan,placed,$(BUILD_DIR)/cases/macro_mx.def,3_floorplan_check_bad) > /dev/null; then \
	    echo "floorplan check passed a mirrored macro"; exit 1; fi
	grep "FLOORPLAN CHECK FAILED" $(LOGS)/3_floorplan_check_bad.log
	grep -q -F "$$(cat $(BAD_CASE)/expected.txt)" $(LOGS)/3_floorplan_check_bad.log

# The check must reject a floorplan and a placed design whose core is a
# tenth wider, on utilization and on aspect ratio
floorplan-check-util-bad: $(RESULTS)/2_floorplan.def $(RESULTS)/3_place.def
	mkdir -p $(BUILD_DIR)/cases
	python3 $(UTIL_BAD_CASE)/generate.py $< $(BUILD_DIR)/cases/core_wide_floorplan.def
	python3 $(UTIL_BAD_CASE)/generate.py $(word 2,$^) $(BUILD_DIR)/cases/core_wide_placed.def
	if $(call check_floorplan,floorplan,$(BUILD_DIR)/cases/core_wide_floorplan.def,2_floorplan_check_wide) \
	        > /dev/null; then echo "floorplan check passed a floorplan with a wider core"; exit 1; fi
	if $(call check_floorplan,placed,$(BUILD_DIR)/cases/core_wide_placed.def,3_floorplan_check_wide) \
	        > /dev/null; then echo "floorplan check passed a placed design with a wider core"; exit 1; fi
	grep -h "FLOORPLAN CHECK FAILED" $(LOGS)/2_floorplan_check_wide.log $(LOGS)/3_floorplan_check_wide.log
	while read -r line; do \
	    cat $(LOGS)/2_floorplan_check_wide.log $(LOGS)/3_floorplan_check_wide.log | grep -q -F "$$line" \
	        || { echo "not reported: $$line"; exit 1; }; \
	done < $(UTIL_BAD_CASE)/expected.txt

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

EARLY_DIR    = $(BUILD_DIR)/early
EARLY_CONFIG = $(if $(filter lp,$(FLOW_VARIANT)),signoff/bcc_lp.toml,$(if $(filter hs,$(FLOW_VARIANT)),signoff/bcc_hs.toml,\
               $(if $(filter ar,$(FLOW_VARIANT)),signoff/bcc_ar.toml,$(if $(filter wm,$(FLOW_VARIANT)),signoff/bcc_wm.toml,\
               signoff/bcc.toml))))

.PHONY: ci-flow ci-equivalence ci-early ci-floorplan-check
ci-flow: flow-check

ci-equivalence: equivalence

ci-early: $(RESULTS)/3_place.def
	rm -rf $(EARLY_DIR)
	$(PINNED) signoff run $(EARLY_CONFIG) --early $< --out $(EARLY_DIR) -j 4

ci-floorplan-check: floorplan-check floorplan-check-bad floorplan-check-util-bad

# ------------------------------------------------------------------------------
# Testbench and sign-off
# ------------------------------------------------------------------------------

.PHONY: bench bench-4.0 bench-3.0 bench-3.0-1g0625 bench-2.0 bench-1.2 bench-1.1 bench-1.0
.PHONY: signoff signoff-4.0 signoff-3.0 signoff-2.0 signoff-1.2 signoff-1.1 signoff-1.0

# The testbench on the RTL, with its coverage and mutants, as the sign-off
# command runs it. Coverage is part of CI from RTL freeze on. The release
# is 5.0, whose sources the six patches make, at 941.176 ps; bench-4.0 runs
# release 4.0's, bench-3.0 release 3.0's at 813.802 ps, bench-3.0-1g0625 its
# RTL at the 1.0625 GHz grade's 941.176 ps, and bench-2.0 to bench-1.0 the
# earlier releases'.
RELEASE_CONFIG = signoff/bcc_wm.toml
BENCH_OUT    ?= build/signoff/bench
BENCH_CHECKS ?= lock,design,bench,coverage,mutants

bench: wm-source
	rm -rf $(BENCH_OUT)
	$(PINNED) signoff run $(RELEASE_CONFIG) --only $(BENCH_CHECKS) --out $(BENCH_OUT) -j $(THREADS)

bench-4.0: ar-source
	rm -rf $(BENCH_OUT)-4.0
	$(PINNED) signoff run signoff/bcc_ar.toml --only $(BENCH_CHECKS) --out $(BENCH_OUT)-4.0 -j $(THREADS)

bench-3.0: hs-source
	rm -rf $(BENCH_OUT)-3.0
	$(PINNED) signoff run signoff/bcc_hs.toml --only $(BENCH_CHECKS) --out $(BENCH_OUT)-3.0 -j $(THREADS)

bench-3.0-1g0625: hs-source
	rm -rf $(BENCH_OUT)-3.0-1g0625
	$(PINNED) signoff run signoff/grade/bcc_lp.toml --only $(BENCH_CHECKS) --out $(BENCH_OUT)-3.0-1g0625 -j $(THREADS)

bench-2.0: lp-source
	rm -rf $(BENCH_OUT)-2.0
	$(PINNED) signoff run signoff/bcc_lp.toml --only $(BENCH_CHECKS) --out $(BENCH_OUT)-2.0 -j $(THREADS)

bench-1.2: metal-source
	rm -rf $(BENCH_OUT)-1.2
	$(PINNED) signoff run signoff/metal/bcc.toml --only $(BENCH_CHECKS) --out $(BENCH_OUT)-1.2 -j $(THREADS)

bench-1.1: eco-source
	rm -rf $(BENCH_OUT)-1.1
	$(PINNED) signoff run signoff/eco/bcc.toml --only $(BENCH_CHECKS) --out $(BENCH_OUT)-1.1 -j $(THREADS)

bench-1.0:
	rm -rf $(BENCH_OUT)-1.0
	$(PINNED) signoff run signoff/bcc.toml --only $(BENCH_CHECKS) --out $(BENCH_OUT)-1.0 -j $(THREADS)

SIGNOFF_OUT   ?= build/signoff/full
SIGNOFF_JOBS  ?= 4
SIGNOFF_FLAGS ?=

# The project's own checks for the targets that sign-off does not measure,
# each with its bad case
PROJECT_CHECKS = trunk-report trunk-report-bad reset-xcheck reset-xcheck-bad reset-xcheck-scan-bad \
                 scan-check scan-check-bad \
                 slvt-share slvt-share-bad idle-power idle-power-bad equivalence-final equivalence-final-bad \
                 views views-bad

# Release 1.1 adds the checks of the ECO: the pins against release 1.0's
# abstract, the frozen table against the patch, and the list of spare cells
ECO_CHECKS = lef-pins lef-pins-bad eco-frozen-check eco-frozen-check-bad spare-list

# Release 1.2 adds the layers that the metal-only change touched, and the
# counter clears at the units' ports
METAL_CHECKS = lef-pins lef-pins-bad spare-list metal-layers metal-layers-bad unit-bench unit-bench-bad

# Release 2.0 keeps release 1.0's pins and places its own spare cells. Its
# SRAM gates must stop the macros' clocks and show in the trunk report, SRAM
# read data is used only in the cycle after a read, and each multiplier stage
# is clocked exactly when it loads.
LP_CHECKS = lef-pins lef-pins-bad spare-list trunk-report-sram-bad sram-clock sram-clock-netlist sram-clock-bad \
            sram-clock-mutant \
            sram-read sram-read-bad comb-stage comb-stage-bad unit-bench unit-bench-bad

# Release 3.0 keeps the checks of release 2.0, on its own layout and
# sources, and adds the late delayed strobe at both grades' periods and the
# SRAM chip enables in scan shift
HS_CHECKS = $(LP_CHECKS) late-strobe late-strobe-bad sram-shift sram-shift-bad

# Release 4.0 keeps release 3.0's checks but the pins against release 1.0's
# abstract, since its pins move with the outline ([frozen] keeps the ports
# and their order along each edge), and adds the floorplan check of its own
# outline and utilization band and the check of the cells at its ports
AR_CHECKS = $(filter-out lef-pins lef-pins-bad,$(HS_CHECKS)) floorplan-check floorplan-check-bad \
            floorplan-check-util-bad port-cells port-cells-bad

# Release 5.0 keeps release 4.0's checks, on its seven macros, and adds the
# table read that enables one bank alone, the reads of the wide banks at the
# measurement unit, and the pins of its abstract against release 4.0's, whose
# outline and pins it takes
WM_CHECKS = $(AR_CHECKS) sram-read-bank-bad bank-read bank-read-bad lef-pins lef-pins-bad $(MEND_CHECKS)

# Releases 5.0 and 3.0 add the tests of their mends: symbols at a burst's
# start and after an adc_clk reset, the AXI slave around resets, and the
# sample FIFO's restart with late synchronizer bits. Each runs on both
# releases, and its bad case on release 4.0.
MEND_CHECKS = sample-align sample-align-bad sample-align-mutant sample-pause sample-pause-bad sample-pause-mutant \
              pause-edge pause-edge-bad axi-reset axi-reset-bad fifo-restart fifo-restart-bad fifo-restart-mutant

# The whole sign-off of release 5.0 and then every project check on its
# layout; a failing one does not stop the rest. Release 4.0's layout is
# built too, since the pins and [frozen] start from it. SIGNOFF_FLAGS=--record
# writes the run's figures to runs/.
signoff: wm wm-socket
	rm -rf $(SIGNOFF_OUT)
	$(PINNED) signoff run $(RELEASE_CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(PROJECT_CHECKS) $(WM_CHECKS); do \
	    echo "== $$check"; $(MAKE) --no-print-directory $$check $(WM_CHECK_VARS) || { echo "$$check FAILED"; status=1; }; \
	done; exit $${status:-0}

# Release 4.0 as it was signed off. Release 2.0's layout is built too,
# since [frozen] starts from it.
signoff-4.0: ar lp
	rm -rf $(SIGNOFF_OUT)-4.0
	$(PINNED) signoff run signoff/bcc_ar.toml --out $(SIGNOFF_OUT)-4.0 -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(PROJECT_CHECKS) $(AR_CHECKS); do \
	    echo "== $$check"; $(MAKE) --no-print-directory $$check $(AR_CHECK_VARS) || { echo "$$check FAILED"; status=1; }; \
	done; exit $${status:-0}

# Release 3.0 as it was signed off. Release 1.0's layout is built too,
# since the pins are checked against its abstract.
signoff-3.0: hs lp $(BASE_RESULTS)/6_final.def
	rm -rf $(SIGNOFF_OUT)-3.0
	$(PINNED) signoff run signoff/bcc_hs.toml --out $(SIGNOFF_OUT)-3.0 -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(PROJECT_CHECKS) $(HS_CHECKS) $(MEND_CHECKS); do \
	    echo "== $$check"; $(MAKE) --no-print-directory $$check $(HS_CHECK_VARS) || { echo "$$check FAILED"; status=1; }; \
	done; exit $${status:-0}

# Release 2.0 as it was signed off
signoff-2.0: lp metal
	rm -rf $(SIGNOFF_OUT)-2.0
	$(PINNED) signoff run signoff/bcc_lp.toml --out $(SIGNOFF_OUT)-2.0 -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(PROJECT_CHECKS) $(LP_CHECKS); do \
	    echo "== $$check"; $(MAKE) --no-print-directory $$check $(LP_CHECK_VARS) || { echo "$$check FAILED"; status=1; }; \
	done; exit $${status:-0}

# Release 1.2 as it was signed off
signoff-1.2: metal
	rm -rf $(SIGNOFF_OUT)-1.2
	$(PINNED) signoff run signoff/metal/bcc.toml --out $(SIGNOFF_OUT)-1.2 -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(PROJECT_CHECKS) $(METAL_CHECKS); do \
	    echo "== $$check"; $(MAKE) --no-print-directory $$check $(METAL_CHECK_VARS) || { echo "$$check FAILED"; status=1; }; \
	done; exit $${status:-0}

# Release 1.1 as it was signed off
signoff-1.1: eco
	rm -rf $(SIGNOFF_OUT)-1.1
	$(PINNED) signoff run signoff/eco/bcc.toml --out $(SIGNOFF_OUT)-1.1 -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(PROJECT_CHECKS) $(ECO_CHECKS); do \
	    echo "== $$check"; $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARS) || { echo "$$check FAILED"; status=1; }; \
	done; exit $${status:-0}

# Release 1.0 as it was signed off
signoff-1.0: $(BASE_RESULTS)/6_final.def $(BASE_RESULTS)/6_final.gds $(BASE_RESULTS)/6_final.v
	rm -rf $(SIGNOFF_OUT)-1.0
	$(PINNED) signoff run signoff/bcc.toml --out $(SIGNOFF_OUT)-1.0 -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(PROJECT_CHECKS); do \
	    echo "== $$check"; $(MAKE) --no-print-directory $$check FLOW_VARIANT=base || { echo "$$check FAILED"; status=1; }; \
	done; exit $${status:-0}

# Timing, electrical and clock checks alone, between layouts
.PHONY: signoff-timing
signoff-timing: wm
	rm -rf build/signoff/timing
	$(PINNED) signoff run $(RELEASE_CONFIG) --only slack,electrical,clocks --out build/signoff/timing -j $(SIGNOFF_JOBS)

# ==============================================================================
# ECO of release 1.1 on the routed database of release 1.0
# ==============================================================================

# Release 1.0 stays as it is built above. Release 1.1 is its RTL, model and
# testbench with the patch applied in a copy, synthesized by the same script,
# and its layout is the routed release 1.0 database with the changed cones
# copied in, spare cells added, and only the changed nets routed.
ECO_DIR        = build/eco
ECO_PATCH_FILE = eco/release_1_1.patch
ECO_SOURCE     = $(ECO_DIR)/source
ECO_STAMP      = $(ECO_SOURCE)/applied
ECO_SYNTH      = $(ECO_DIR)/synth/bcc_synth.v
ECO_RESULTS    = $(LAYOUT_HOME)/results/asap7/bcc/eco
ECO_LAYOUT     = $(LAYOUT) FLOW_VARIANT=eco
ECO_LOGS       = $(LAYOUT_HOME)/logs/asap7/bcc/eco
ECO_ROUNDS     = 4
ECO_SPARES    ?= 1
BASE_SOURCES   = $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/macros/*.sv)

# The checks of release 1.1 run in a make of their own on the ECO variant
ECO_CHECK_VARS = FLOW_VARIANT=eco RTL_DIR=$(ECO_SOURCE)/rtl BENCH_ROOT=$(ECO_SOURCE) EQ_STAGES=$(ECO_DIR)/synth/stages

.PHONY: eco-source eco-synth eco-place eco-route eco-repair eco
eco-source: $(ECO_STAMP)
eco-synth:  $(ECO_SYNTH)
eco-place:  $(ECO_RESULTS)/7_1_eco_place.odb
eco-route:  $(ECO_RESULTS)/7_2_eco_route.odb
eco-repair: $(ECO_RESULTS)/5_route.odb
eco:        $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds

$(ECO_STAMP): $(ECO_PATCH_FILE) $(BASE_SOURCES)
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r rtl model tb $(ECO_SOURCE)/
	patch -s -p1 -d $(ECO_SOURCE) < $(ECO_PATCH_FILE)
	touch $@

# The file names follow those of release 1.0, since the patch adds no file
$(ECO_SYNTH): $(ECO_STAMP) $(SDC_FUNC) tools/synth.tcl
	$(call synthesize,$(ECO_DIR)/synth,$(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(wildcard rtl/*.sv)))

# ------------------------------------------------------------------------------
# Connectivity of the two netlists and of the routed release database
# ------------------------------------------------------------------------------

# $(1) log name, $(2) source setting
eco_dump = mkdir -p $(ECO_DIR); $(ECO_LAYOUT) run RUN_SCRIPT=$(abspath flow/eco_dump.tcl) RUN_LOG_NAME_STEM=$(1) \
           $(2) DUMP_OUT=$(abspath $@) > /dev/null || { echo "ECO: no connectivity from $(1)"; exit 1; }

$(ECO_DIR)/dump_old.txt: $(SYNTH_NETLIST) flow/eco_dump.tcl
	$(call eco_dump,7_dump_old,DUMP_VERILOG=$(abspath $<))

$(ECO_DIR)/dump_new.txt: $(ECO_SYNTH) flow/eco_dump.tcl
	$(call eco_dump,7_dump_new,DUMP_VERILOG=$(abspath $<))

$(ECO_DIR)/dump_layout.txt: $(BASE_RESULTS)/6_final.odb flow/eco_dump.tcl
	$(call eco_dump,7_dump_layout,DUMP_ODB=$<)

# ------------------------------------------------------------------------------
# Patch, placement and spare cells
# ------------------------------------------------------------------------------

# Each round derives the patch, applies it to the routed release database and
# proves the result equal to the new netlist register by register. Points
# that simulation passed but the proof finds different are forced into the
# next round's patch.
ECO_DUMPS = $(ECO_DIR)/dump_old.txt $(ECO_DIR)/dump_new.txt $(ECO_DIR)/dump_layout.txt

$(ECO_RESULTS)/7_1_eco_place.odb: $(ECO_DUMPS) $(BASE_RESULTS)/6_final.odb scripts/eco_patch.py \
                                  flow/eco_apply.tcl flow/spare_cells.tcl tools/eco_points.py
	@mkdir -p $(ECO_RESULTS)
	@: > $(ECO_DIR)/forced.txt
	@for round in $$(seq $(ECO_ROUNDS)); do \
	    echo "ECO round $$round"; \
	    python3 scripts/eco_patch.py $(ECO_DUMPS) $(LIB_DIR) $(ECO_DIR)/forced.txt \
	        $(ECO_DIR)/patch.tcl $(ECO_DIR)/patch_report.txt || exit 1; \
	    $(ECO_LAYOUT) run RUN_SCRIPT=$(abspath flow/eco_apply.tcl) RUN_LOG_NAME_STEM=7_1_eco_place \
	        ECO_START_ODB=$(BASE_RESULTS)/6_final.odb ECO_SDC=$(BASE_RESULTS)/6_final.sdc \
	        ECO_PATCH=$(abspath $(ECO_DIR)/patch.tcl) ECO_REPORT=$(abspath $(ECO_DIR)/apply_report.txt) \
	        ECO_SPARES=$(ECO_SPARES) ECO_SPARE_SCRIPT=$(abspath flow/spare_cells.tcl) \
	        ECO_OUT_ODB=$@.round > /dev/null || { tail -20 $(ECO_LOGS)/7_1_eco_place.log; exit 1; }; \
	    grep -h "FLW-09[78]" $(ECO_LOGS)/7_1_eco_place.log; \
	    $(call eco_equivalence,7_1_eco_place.odb.round,$(ECO_DIR)/forced.txt); status=$$?; \
	    if [ $$status = 0 ]; then mv $@.round $@; exit 0; fi; \
	    if [ $$status != 1 ]; then exit 1; fi; \
	done; echo "ECO: the patch differs from the new netlist after $(ECO_ROUNDS) rounds"; exit 1

# ------------------------------------------------------------------------------
# Routing, fill and final results
# ------------------------------------------------------------------------------

$(ECO_RESULTS)/7_2_eco_route.odb: $(ECO_RESULTS)/7_1_eco_place.odb flow/eco_route.tcl
	$(ECO_LAYOUT) run RUN_SCRIPT=$(abspath flow/eco_route.tcl) RUN_LOG_NAME_STEM=7_2_eco_route \
	    ECO_IN_ODB=$< ECO_SDC=$(BASE_RESULTS)/6_final.sdc ECO_OUT_ODB=$@.run > /dev/null \
	    || { tail -20 $(ECO_LOGS)/7_2_eco_route.log; exit 1; }
	mv $@.run $@

# ps of slack that repair keeps on the ECO's paths, on the flow's extraction.
# Setup on the copied read path came out about 5 ps worse in sign-off than
# in the flow, and a margin of 5 left it 18 ps short, so setup aims at 20.
ECO_SETUP_MARGIN ?= 20
ECO_HOLD_MARGIN  ?= 5

$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/7_2_eco_route.odb flow/eco_repair.tcl
	$(ECO_LAYOUT) run RUN_SCRIPT=$(abspath flow/eco_repair.tcl) RUN_LOG_NAME_STEM=7_3_eco_repair \
	    ECO_IN_ODB=$< ECO_SDC=$(BASE_RESULTS)/6_final.sdc ECO_PATCH=$(abspath $(ECO_DIR)/patch.tcl) \
	    ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_OUT_ODB=$@.run > /dev/null \
	    || { tail -20 $(ECO_LOGS)/7_3_eco_repair.log; exit 1; }
	grep -h "FLW-0977\|RSZ-006[24]" $(ECO_LOGS)/7_3_eco_repair.log || true
	cp $(BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	mv $@.run $@

# Spare cells with their places, from the final layout
SPARE_LIST = $(BUILD_DIR)/spare_cells.txt

.PHONY: spare-list
spare-list: $(RESULTS)/6_final.def
	python3 scripts/spare_list.py $< $(SPARE_LIST)

# The check must reject a table that has lost one removed cell
eco-frozen-check-bad: $(ECO_RESULTS)/7_1_eco_place.odb
	grep -v -m1 -n '^    "' $(ECO_FROZEN) > /dev/null
	awk '/^    "/ && !dropped { dropped = 1; next } { print }' $(ECO_FROZEN) > $(ECO_DIR)/frozen_short.toml
	if $(MAKE) --no-print-directory eco-frozen-check ECO_FROZEN=$(ECO_DIR)/frozen_short.toml > $(ECO_DIR)/frozen_bad.log 2>&1; then \
	    echo "frozen table check passed a table with a cell missing"; exit 1; fi
	grep "is out of date" $(ECO_DIR)/frozen_bad.log

# The ECO's new cells and the spare cells over the routed layout
ECO_IMAGE       ?= $(abspath $(BUILD_DIR))/eco_cells.png
ECO_IMAGE_CELLS  = eco_* u_table_access/counter_clear* u_sample_fifo/drops_since_clear* \
                   u_sample_fifo/drop_clear_waiting*

.PHONY: eco-image
eco-image: $(ECO_RESULTS)/6_final.def
	$(ECO_LAYOUT) run OPENROAD_EXE=$$(command -v $(VIEWER_EXE)) OPENROAD_ARGS="-no_init -gui -threads 2" \
	    QT_QPA_PLATFORM=offscreen RUN_SCRIPT=$(abspath flow/routed_image.tcl) RUN_LOG_NAME_STEM=7_image \
	    ROUTED_IMAGE=$(abspath $(BUILD_DIR))/routed_eco.png ECO_IMAGE=$(ECO_IMAGE) ECO_IMAGE_CELLS="$(ECO_IMAGE_CELLS)"
	convert $(ECO_IMAGE) -resize 408x $(basename $(ECO_IMAGE))_small.png

# The sign-off's [frozen] table names every removed cell, so it follows the
# patch; the committed copy must equal a fresh one
ECO_FROZEN = signoff/eco/frozen.toml

.PHONY: eco-frozen eco-frozen-check eco-frozen-check-bad
eco-frozen: $(ECO_RESULTS)/7_1_eco_place.odb
	python3 scripts/eco_frozen.py $(ECO_DIR)/apply_report.txt build/flow/layout/results/asap7/bcc/base/6_final.def $(ECO_FROZEN)

eco-frozen-check: $(ECO_RESULTS)/7_1_eco_place.odb
	python3 scripts/eco_frozen.py $(ECO_DIR)/apply_report.txt build/flow/layout/results/asap7/bcc/base/6_final.def \
	    $(ECO_DIR)/frozen.toml
	cmp $(ECO_DIR)/frozen.toml $(ECO_FROZEN) || { echo "ECO: $(ECO_FROZEN) is out of date, run make eco-frozen"; exit 1; }

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/5_route.odb flow/final_setup.tcl
	$(ECO_LAYOUT) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ECO_LAYOUT) do-gds

$(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef: $(ECO_RESULTS)/6_final.def

# ==============================================================================
# Metal-only ECO of release 1.2 on the routed release 1.1 database
# ==============================================================================

# Release 1.1 stays as it is built above. Release 1.2 is its sources with a
# second patch applied in a copy, synthesized by the same script. Its layout
# is the routed, filled release 1.1 database in which spare cells take the
# changed logic: only connections and the changed nets' wires differ.
METAL_DIR        = build/metal
METAL_PATCH_FILE = eco/release_1_2.patch
METAL_SOURCE     = $(METAL_DIR)/source
METAL_STAMP      = $(METAL_SOURCE)/applied
METAL_SYNTH      = $(METAL_DIR)/synth/bcc_synth.v
METAL_RESULTS    = $(LAYOUT_HOME)/results/asap7/bcc/metal
METAL_LAYOUT     = $(LAYOUT) FLOW_VARIANT=metal
METAL_LOGS       = $(LAYOUT_HOME)/logs/asap7/bcc/metal
METAL_ROUNDS     = 8

# The masters of the spare cells that release 1.1 placed
SPARE_MASTERS = INVx1_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R \
                NOR2x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R \
                XOR2x1_ASAP7_75t_R

# The checks of release 1.2 run in a make of their own on the metal variant
METAL_CHECK_VARS = FLOW_VARIANT=metal RTL_DIR=$(METAL_SOURCE)/rtl BENCH_ROOT=$(METAL_SOURCE) \
                   EQ_STAGES=$(METAL_DIR)/synth/stages

.PHONY: metal-source metal-synth metal-place metal-route metal
metal-source: $(METAL_STAMP)
metal-synth:  $(METAL_SYNTH)
metal-place:  $(METAL_RESULTS)/7_1_metal_place.odb
metal-route:  $(METAL_DIR)/spliced.def
metal:        $(METAL_RESULTS)/6_final.def $(METAL_RESULTS)/6_final.gds

$(METAL_STAMP): $(ECO_STAMP) $(METAL_PATCH_FILE)
	rm -rf $(METAL_SOURCE) && mkdir -p $(METAL_SOURCE)
	cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/model $(ECO_SOURCE)/tb $(METAL_SOURCE)/
	patch -s -p1 -d $(METAL_SOURCE) < $(METAL_PATCH_FILE)
	touch $@

$(METAL_SYNTH): $(METAL_STAMP) $(SDC_FUNC) tools/synth.tcl
	$(call synthesize,$(METAL_DIR)/synth,$(patsubst rtl/%,$(METAL_SOURCE)/rtl/%,$(wildcard rtl/*.sv)))

# ------------------------------------------------------------------------------
# Patch onto the spare cells
# ------------------------------------------------------------------------------

metal_dump = mkdir -p $(METAL_DIR); $(METAL_LAYOUT) run RUN_SCRIPT=$(abspath flow/eco_dump.tcl) RUN_LOG_NAME_STEM=$(1) \
             $(2) DUMP_OUT=$(abspath $@) > /dev/null || { echo "Metal ECO: no connectivity from $(1)"; exit 1; }

$(METAL_DIR)/dump_new.txt: $(METAL_SYNTH) flow/eco_dump.tcl
	$(call metal_dump,7_dump_new,DUMP_VERILOG=$(abspath $<))

$(METAL_DIR)/dump_layout.txt: $(ECO_RESULTS)/6_final.odb flow/eco_dump.tcl
	$(call metal_dump,7_dump_layout,DUMP_ODB=$<)

# The old netlist is release 1.1's, whose connectivity the ECO above dumped
METAL_DUMPS = $(ECO_DIR)/dump_new.txt $(METAL_DIR)/dump_new.txt $(METAL_DIR)/dump_layout.txt

# Each round derives the patch logic, maps it onto the spare cells' types,
# gives each gate the nearest free spare, wires them into the routed
# database and proves the result equal to the new netlist register by
# register. A point that simulation passed but the proof finds different
# goes into the next round with the proof's counterexample among the
# simulation patterns.
$(METAL_RESULTS)/7_1_metal_place.odb: $(METAL_DUMPS) $(ECO_RESULTS)/6_final.odb scripts/metal_patch.py \
                                      scripts/eco_patch.py scripts/spare_assign.py tools/spare_map.tcl \
                                      flow/metal_apply.tcl tools/eco_points.py
	@mkdir -p $(METAL_RESULTS)
	@: > $(METAL_DIR)/forced.txt; : > $(METAL_DIR)/counterexamples.txt
	@for round in $$(seq $(METAL_ROUNDS)); do \
	    echo "Metal ECO round $$round"; \
	    python3 scripts/metal_patch.py $(METAL_DUMPS) $(LIB_DIR) $(METAL_DIR)/forced.txt \
	        $(METAL_DIR)/counterexamples.txt $(METAL_DIR)/patch.v $(METAL_DIR)/boundary.json || exit 1; \
	    $(call map_spares,$(METAL_DIR)/patch.v,$(METAL_DIR)/patch_mapped.v); \
	    python3 scripts/spare_assign.py $(METAL_DIR)/patch_mapped.v $(METAL_DIR)/boundary.json \
	        $(METAL_DIR)/dump_layout.txt $(LIB_DIR) $(METAL_DIR)/patch.tcl $(METAL_DIR)/spare_use.txt || exit 1; \
	    $(METAL_LAYOUT) run RUN_SCRIPT=$(abspath flow/metal_apply.tcl) RUN_LOG_NAME_STEM=7_1_metal_place \
	        METAL_START_ODB=$(ECO_RESULTS)/6_final.odb METAL_PATCH=$(abspath $(METAL_DIR)/patch.tcl) \
	        METAL_REPORT=$(abspath $(METAL_DIR)/apply_report.txt) METAL_OUT_DEF=$(abspath $(METAL_DIR)/patched.def) \
	        METAL_OUT_ODB=$@.round > /dev/null || { tail -20 $(METAL_LOGS)/7_1_metal_place.log; exit 1; }; \
	    grep -h "FLW-0963" $(METAL_LOGS)/7_1_metal_place.log; \
	    : > $(METAL_DIR)/points.txt; \
	    $(call metal_equivalence,7_1_metal_place.odb.round,$(METAL_DIR)/points.txt,$(METAL_DIR)/counterexamples.txt); \
	    status=$$?; \
	    if [ $$status = 0 ]; then mv $@.round $@; exit 0; fi; \
	    if [ $$status != 1 ]; then exit 1; fi; \
	    sort -u $(METAL_DIR)/forced.txt $(METAL_DIR)/points.txt -o $(METAL_DIR)/forced.txt; \
	done; echo "Metal ECO: the patch differs from the new netlist after $(METAL_ROUNDS) rounds"; exit 1

# ------------------------------------------------------------------------------
# Routing of the changed nets alone, and final results
# ------------------------------------------------------------------------------

$(METAL_DIR)/routed.def: $(METAL_RESULTS)/7_1_metal_place.odb flow/metal_route.tcl
	$(METAL_LAYOUT) run RUN_SCRIPT=$(abspath flow/metal_route.tcl) RUN_LOG_NAME_STEM=7_2_metal_route \
	    METAL_IN_DEF=$(abspath $(METAL_DIR)/patched.def) METAL_REPORT=$(abspath $(METAL_DIR)/apply_report.txt) \
	    METAL_OUT_DEF=$(abspath $@).run > /dev/null || { tail -20 $(METAL_LOGS)/7_2_metal_route.log; exit 1; }
	grep -h "FLW-0965\|DRT-0199\|Total wire length" $(METAL_LOGS)/7_2_metal_route.log | tail -4
	mv $@.run $@

$(METAL_DIR)/spliced.def: $(METAL_DIR)/routed.def scripts/metal_splice.py
	python3 scripts/metal_splice.py $(METAL_DIR)/patched.def $< $(METAL_DIR)/apply_report.txt $@

$(METAL_RESULTS)/6_1_fill.odb: $(METAL_DIR)/spliced.def flow/metal_final.tcl
	$(METAL_LAYOUT) run RUN_SCRIPT=$(abspath flow/metal_final.tcl) RUN_LOG_NAME_STEM=7_3_metal_final \
	    METAL_IN_DEF=$(abspath $<) METAL_OUT_ODB=$@.run > /dev/null || { tail -20 $(METAL_LOGS)/7_3_metal_final.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.sdc $(METAL_RESULTS)/5_route.sdc
	cp $(ECO_RESULTS)/6_final.sdc $(METAL_RESULTS)/6_1_fill.sdc
	mv $@.run $@

$(METAL_RESULTS)/6_final.def: $(METAL_RESULTS)/6_1_fill.odb flow/final_setup.tcl
	$(METAL_LAYOUT) do-6_final.sdc do-6_report

$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/6_final.def
	$(METAL_LAYOUT) do-gds

$(METAL_RESULTS)/6_final.v $(METAL_RESULTS)/6_final.odb $(METAL_RESULTS)/6_final.spef: $(METAL_RESULTS)/6_final.def

# ------------------------------------------------------------------------------
# Layers that the change touched, and pictures
# ------------------------------------------------------------------------------

# Wiring per layer against release 1.1, so that the masks of the fix are
# known. The script fails where cells, pins or supply wiring differ.
METAL_LAYERS   = $(BUILD_DIR)/metal_layers.txt
LAYER_BAD_CASE = tests/cases/metal_cell_moved

.PHONY: metal-layers metal-layers-bad
metal-layers: $(METAL_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def scripts/metal_layers.py
	python3 scripts/metal_layers.py $(TECH_LEF) $(ECO_RESULTS)/6_final.def $< $(METAL_LAYERS)

# The script must reject a layout in which one spare cell moved by a site
metal-layers-bad: $(METAL_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def scripts/metal_layers.py
	mkdir -p $(BUILD_DIR)/cases
	python3 $(LAYER_BAD_CASE)/generate.py $< $(BUILD_DIR)/cases/metal_cell_moved.def
	if python3 scripts/metal_layers.py $(TECH_LEF) $(ECO_RESULTS)/6_final.def $(BUILD_DIR)/cases/metal_cell_moved.def \
	        $(BUILD_DIR)/cases/metal_layers_bad.txt > $(BUILD_DIR)/cases/metal_layers_bad.log 2>&1; then \
	    echo "layer script passed a layout with a cell moved"; exit 1; fi
	grep -F "$$(cat $(LAYER_BAD_CASE)/expected.txt)" $(BUILD_DIR)/cases/metal_layers_bad.log

# The whole die with the used spares, the free spares and the rerouted nets,
# and the area around the change with its layers
METAL_IMAGE ?= $(abspath $(BUILD_DIR))/metal_changes.png

.PHONY: metal-image
metal-image: $(METAL_RESULTS)/6_final.def
	cat $(METAL_DIR)/spare_use.txt $(METAL_DIR)/apply_report.txt > $(METAL_DIR)/image_list.txt
	$(METAL_LAYOUT) run OPENROAD_EXE=$$(command -v $(VIEWER_EXE)) OPENROAD_ARGS="-no_init -gui -threads 2" \
	    QT_QPA_PLATFORM=offscreen RUN_SCRIPT=$(abspath flow/routed_image.tcl) RUN_LOG_NAME_STEM=7_image \
	    ROUTED_IMAGE=$(abspath $(BUILD_DIR))/routed_metal.png METAL_IMAGE=$(METAL_IMAGE) \
	    METAL_IMAGE_LIST=$(abspath $(METAL_DIR)/image_list.txt)
	convert $(abspath $(BUILD_DIR))/routed_metal.png -resize 272x $(abspath $(BUILD_DIR))/routed_metal_small.png

# ------------------------------------------------------------------------------
# Counter clears at the units' ports
# ------------------------------------------------------------------------------

# The whole-block bench cannot reach a counter at 0xFFFF or two boundary
# errors at a clear's edge in its time; this bench drives the units that
# hold the counters, on release 1.2's RTL
UNIT_DIR      ?= build/unit
UNIT_RTL      ?= $(METAL_SOURCE)/rtl
UNIT_LIST      = tb/unit/bcc_counter_tb.f
UNIT_BENCH     = $(UNIT_LIST) $(wildcard tb/unit/*.sv)
UNIT_WALL     ?= 300
UNIT_BAD_CASE  = tests/cases/counter_clear_broken

# $(1) RTL folder, $(2) run name
unit_bench = mkdir -p $(UNIT_DIR); \
    UNIT_RTL=$(1) timeout $(UNIT_WALL) $(call bench_sim,$(UNIT_LIST),bcc_counter_tb,$(BENCH_PERIOD)) \
        > $(UNIT_DIR)/$(2).log 2>&1; status=$$?; \
    grep -q "^UNIT BENCH PASS" $(UNIT_DIR)/$(2).log || status=1; \
    $(if $(BENCH_PERIOD_NS),grep -q "for $(BENCH_PERIOD_NS) ns" $(UNIT_DIR)/$(2).log \
        || { echo "UNIT BENCH FAIL $(UNIT_DIR)/$(2).log was not run at a core period of $(BENCH_PERIOD_NS) ns"; exit 1; };) \
    grep -o "UNIT BENCH .*" $(UNIT_DIR)/$(2).log \
        || echo "UNIT BENCH FAIL no result in $(UNIT_DIR)/$(2).log"; \
    exit $$status

.PHONY: unit-bench unit-bench-bad
unit-bench: $(UNIT_BENCH) $(METAL_STAMP)
	@$(call unit_bench,$(UNIT_RTL),unit_bench)

# The bench must reject RTL whose BOUNDARY_ERRORS clear fails at 0xFFFF
unit-bench-bad: $(UNIT_BENCH) $(METAL_STAMP)
	@python3 $(UNIT_BAD_CASE)/generate.py $(UNIT_RTL) $(UNIT_DIR)/cases/rtl_counter_clear_broken
	@if ($(call unit_bench,$(UNIT_DIR)/cases/rtl_counter_clear_broken,unit_bench_bad)); then \
	    echo "unit bench passed RTL whose BOUNDARY_ERRORS clear fails at 0xFFFF"; exit 1; fi
	@grep -q -F "$$(cat $(UNIT_BAD_CASE)/expected.txt)" $(UNIT_DIR)/unit_bench_bad.log

# ------------------------------------------------------------------------------
# Single stages
# ------------------------------------------------------------------------------

# One stage of the layout flow again, such as: make stage-do-3_3_place_gp
stage-%:
	$(LAYOUT) $*

# ------------------------------------------------------------------------------
# Continuous integration: testbench, flow through global placement,
# equivalence, early sign-off and the floorplan check, all on release 5.0,
# and the outputs from X with scan_out at 0 on rtl/ and on release 5.0
# ------------------------------------------------------------------------------

RESET_CHECKS = reset-xcheck reset-xcheck-bad reset-xcheck-scan-bad

.PHONY: ci
ci:
	$(MAKE) --no-print-directory bench
	$(MAKE) --no-print-directory $(RESET_CHECKS)
	$(MAKE) --no-print-directory $(RESET_CHECKS) RTL_DIR=$(WM_SOURCE)/rtl BENCH_ROOT=$(WM_SOURCE) CHECK_DIR=$(CHECK_DIR)/wm
	$(MAKE) --no-print-directory unit-bench UNIT_RTL=$(WM_SOURCE)/rtl
	$(MAKE) --no-print-directory unit-bench-bad UNIT_RTL=$(WM_SOURCE)/rtl
	for check in $(MEND_CHECKS); do $(MAKE) --no-print-directory $$check || exit 1; done
	$(MAKE) --no-print-directory ci-flow $(WM_CHECK_VARS)
	$(MAKE) --no-print-directory ci-equivalence $(WM_CHECK_VARS)
	$(MAKE) --no-print-directory ci-early $(WM_CHECK_VARS)
	$(MAKE) --no-print-directory ci-floorplan-check $(WM_CHECK_VARS)
	@echo "CI PASS"

# ==============================================================================
# Project checks: reset from X, SLVT share and scan shift
# ==============================================================================

CHECK_DIR   ?= build/checks
FINAL_DEF    = $(RESULTS)/6_final.def

# The locked testbench's macro models, and those that a release adds beside
# its sources (release 5.0's 256x256 bank)
MACRO_MODELS = $(wildcard tb/macros/*.sv) $(wildcard $(BENCH_ROOT)/macros/*.sv)
RESET_TOP    = tests/reset_xcheck/icg_model.sv tests/reset_xcheck/bcc_reset_top.sv

.PHONY: reset-xcheck reset-xcheck-bad reset-xcheck-scan-bad slvt-share slvt-share-bad scan-check scan-check-bad

# ------------------------------------------------------------------------------
# Control outputs after reset, from X
# ------------------------------------------------------------------------------

# $(1) RTL files, $(2) run name
reset_xcheck = mkdir -p $(CHECK_DIR); \
    printf '%s\n' $(1) $(MACRO_MODELS) $(RESET_TOP) > $(CHECK_DIR)/$(2).f; \
    $(call four_state_sim,$(CHECK_DIR)/$(2).f,bcc_reset_top) > $(CHECK_DIR)/$(2).log 2>&1; status=$$?; \
    grep -q "CHECK reset-xcheck PASS" $(CHECK_DIR)/$(2).log || status=1; \
    grep -o "CHECK reset-xcheck .*" $(CHECK_DIR)/$(2).log \
        || echo "CHECK reset-xcheck FAIL - no result in $(CHECK_DIR)/$(2).log"; \
    exit $$status

reset-xcheck: $(RTL_FILES) $(RESET_TOP)
	@$(call reset_xcheck,$(RTL_FILES),reset_xcheck)

# The check must reject RTL whose write response has lost its reset
RESET_BAD_CASE = tests/cases/reset_removed

reset-xcheck-bad: $(RTL_FILES) $(RESET_TOP)
	@python3 $(RESET_BAD_CASE)/generate.py $(RTL_DIR) $(CHECK_DIR)/cases/rtl_reset_removed
	@if ($(call reset_xcheck,$(patsubst $(RTL_DIR)/%,$(CHECK_DIR)/cases/rtl_reset_removed/%,$(RTL_FILES)),reset_xcheck_bad)); then \
	    echo "reset check passed RTL with a reset removed"; exit 1; fi
	@grep -q -F "$$(cat $(RESET_BAD_CASE)/expected.txt)" $(CHECK_DIR)/reset_xcheck_bad.log

# The check must reject RTL whose top leaves scan_out undriven
SCAN_OUT_BAD_CASE = tests/cases/scan_out_removed

reset-xcheck-scan-bad: $(RTL_FILES) $(RESET_TOP)
	@python3 $(SCAN_OUT_BAD_CASE)/generate.py $(RTL_DIR) $(CHECK_DIR)/cases/rtl_scan_out_removed
	@if ($(call reset_xcheck,$(patsubst $(RTL_DIR)/%,$(CHECK_DIR)/cases/rtl_scan_out_removed/%,$(RTL_FILES)),reset_xcheck_scan_bad)); then \
	    echo "reset check passed RTL whose scan_out is undriven"; exit 1; fi
	@grep -q -F "$$(cat $(SCAN_OUT_BAD_CASE)/expected.txt)" $(CHECK_DIR)/reset_xcheck_scan_bad.log

# ------------------------------------------------------------------------------
# SLVT share of the final layout
# ------------------------------------------------------------------------------

slvt-share:
	@python3 scripts/slvt_share.py $(FINAL_DEF)

# The check must reject a layout with every logic cell in SLVT
SLVT_BAD_CASE = tests/cases/slvt_share_high

slvt-share-bad:
	@mkdir -p $(CHECK_DIR)/cases
	@python3 $(SLVT_BAD_CASE)/generate.py $(FINAL_DEF) $(CHECK_DIR)/cases/slvt_high.def
	@if python3 scripts/slvt_share.py $(CHECK_DIR)/cases/slvt_high.def > $(CHECK_DIR)/slvt_share_bad.log; then \
	    cat $(CHECK_DIR)/slvt_share_bad.log; echo "SLVT check passed a layout of SLVT cells"; exit 1; fi
	@cat $(CHECK_DIR)/slvt_share_bad.log
	@grep -q -F "$$(cat $(SLVT_BAD_CASE)/expected.txt)" $(CHECK_DIR)/slvt_share_bad.log

# ------------------------------------------------------------------------------
# Scan shift through the final netlist
# ------------------------------------------------------------------------------

FINAL_NETLIST = $(RESULTS)/6_final.v
SCAN_TOP      = tests/scan_shift/bcc_scan_top.sv
KIT_VERILOG   = $(PLATFORM_DIR)/verilog/stdcell
KIT_MODELS    = $(wildcard $(KIT_VERILOG)/asap7sc7p5t_*_RVT_*.v)
VT_MODELS     = $(CHECK_DIR)/scan_shift/vt_cells.v
SCAN_WALL    ?= 600

# The stitch splits 9,770 core_clk flops over eight chains and leaves 87 in
# cfg_clk and 1,081 in adc_clk. Each chain may differ by about 2%.
scan_limit  = +chain$(1)_min=$(2) +chain$(1)_max=$(3)
SCAN_LIMITS = $(foreach chain,0 1 2 3 4 5 6 7,$(call scan_limit,$(chain),1195,1250)) \
              $(call scan_limit,8,85,89) $(call scan_limit,9,1060,1100)

$(VT_MODELS): tests/scan_shift/vt_cells.py $(KIT_MODELS)
	@python3 $< $(KIT_VERILOG) $@

# $(1) netlist, $(2) run name
scan_shift = mkdir -p $(CHECK_DIR); \
    printf '%s\n' $(KIT_MODELS) $(VT_MODELS) $(MACRO_MODELS) $(1) $(SCAN_TOP) > $(CHECK_DIR)/$(2).f; \
    flops=$$(grep -c -E '^ *SDFHx[0-9]+_ASAP7_75t_' $(1)); \
    timeout $(SCAN_WALL) $(call four_state_netlist_sim,$(CHECK_DIR)/$(2).f,bcc_scan_top,$(SCAN_LIMITS) +scan_flops=$$flops) \
        > $(CHECK_DIR)/$(2).log 2>&1; status=$$?; \
    grep -q "CHECK scan-shift PASS" $(CHECK_DIR)/$(2).log || status=1; \
    grep -E "^chain [0-9]+:" $(CHECK_DIR)/$(2).log; \
    grep -o "CHECK scan-shift .*" $(CHECK_DIR)/$(2).log \
        || echo "CHECK scan-shift FAIL - no result in $(CHECK_DIR)/$(2).log"; \
    exit $$status

scan-check: $(FINAL_NETLIST) $(SCAN_TOP) $(VT_MODELS)
	@$(call scan_shift,$(FINAL_NETLIST),scan_shift)

# The check must reject a netlist with chain 3 tied low halfway along
SCAN_BAD_CASE = tests/cases/scan_chain_broken

scan-check-bad: $(FINAL_NETLIST) $(SCAN_TOP) $(VT_MODELS)
	@python3 $(SCAN_BAD_CASE)/generate.py $(FINAL_NETLIST) $(CHECK_DIR)/cases/scan_chain_broken.v
	@if ($(call scan_shift,$(CHECK_DIR)/cases/scan_chain_broken.v,scan_shift_bad)); then \
	    echo "scan check passed a netlist with a broken chain"; exit 1; fi
	@grep -q -F "$$(cat $(SCAN_BAD_CASE)/expected.txt)" $(CHECK_DIR)/scan_shift_bad.log

# ==============================================================================
# Idle power
# ==============================================================================

# A folder for each layout, so that one layout's windows and activity are
# never taken for another's
POWER_DIR      = $(CHECK_DIR)/idle_power/$(FLOW_VARIANT)
POWER_RESULT   = $(CHECK_DIR)/idle_power_$(FLOW_VARIANT).txt
POWER_SLOW     = $(CHECK_DIR)/idle_power_$(FLOW_VARIANT)_slow.txt
POWER_NETLIST  = $(RESULTS)/6_final.v
POWER_WINDOW   = tests/idle_power/bcc_power_window.sv
CELL_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS    = $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v)
CELL_MAP       = $(POWER_DIR)/cell_map.v
BENCH_FILES    = $(foreach dir,model macros tb/macros tb,$(sort $(wildcard $(BENCH_ROOT)/$(dir)/*.sv)))
POWER_SIM_WALL ?= 900

# The workload runs at the grade's core period, the testbench's own unless
# POWER_PERIOD_NS is given, so that the clocks of the activity are those
# of the constraints
POWER_PERIOD   = $(if $(POWER_PERIOD_NS),+period_ns=$(POWER_PERIOD_NS))

.PHONY: idle-power idle-power-bad

# ------------------------------------------------------------------------------
# Windows from the workload on the RTL
# ------------------------------------------------------------------------------

$(POWER_DIR)/rtl_workload.log: $(RTL_FILES) $(BENCH_FILES)
	@mkdir -p $(POWER_DIR)
	@printf '%s\n' $(RTL_FILES) tests/reset_xcheck/icg_model.sv $(BENCH_FILES) > $(POWER_DIR)/rtl_workload.f
	@$(call bench_sim,$(POWER_DIR)/rtl_workload.f,bcc_tb,+test=workload $(POWER_PERIOD)) > $@.run 2>&1; \
	grep -q "^BENCH PASS" $@.run || { tail -5 $@.run; echo "CHECK idle-power FAIL workload fails on the RTL"; exit 1; }
	@mv $@.run $@

# ------------------------------------------------------------------------------
# Activity of the routed netlist over both windows
# ------------------------------------------------------------------------------

$(CELL_MAP): tests/idle_power/cell_map.py $(CELL_MODELS)
	@mkdir -p $(POWER_DIR)
	@python3 $< $(CELL_MODEL_DIR) $@

# The load stretch is as long as the idle slot and opens with the load window
window_args = awk '$$1 == "FIGURE" { figure[$$2] = $$3 } \
    END { if (!("idle_start_ns" in figure && "idle_end_ns" in figure && "load_start_ns" in figure)) exit 1; \
          printf "+power_load_ns=%s +power_idle_ns=%s +power_length_ns=%.3f", figure["load_start_ns"], \
                 figure["idle_start_ns"], figure["idle_end_ns"] - figure["idle_start_ns"] }' $(1)

$(POWER_DIR)/windows.txt: $(POWER_DIR)/rtl_workload.log $(POWER_NETLIST) $(CELL_MAP) $(BENCH_FILES) \
                          $(POWER_WINDOW) scripts/vcd_windows.py
	@windows=$$($(call window_args,$<)) || { echo "CHECK idle-power FAIL no window figures in $<"; exit 1; }; \
	printf '%s\n' $(CELL_MODELS) $(CELL_MAP) $(POWER_NETLIST) $(BENCH_FILES) $(POWER_WINDOW) \
	    > $(POWER_DIR)/netlist_workload.f; \
	timeout $(POWER_SIM_WALL) $(call bench_netlist_sim,$(POWER_DIR)/netlist_workload.f,bcc_tb bcc_power_window,\
	    +test=workload $(POWER_PERIOD) +power_vcd=$(POWER_DIR)/dump.vcd $$windows) > $(POWER_DIR)/netlist_workload.log 2>&1; \
	grep -q "^BENCH PASS" $(POWER_DIR)/netlist_workload.log \
	    || { tail -5 $(POWER_DIR)/netlist_workload.log; echo "CHECK idle-power FAIL workload fails on the netlist"; exit 1; }
	@grep -E "^FIGURE (idle|load)_" $< > $(POWER_DIR)/rtl_windows.txt
	@grep -E "^FIGURE (idle|load)_" $(POWER_DIR)/netlist_workload.log > $(POWER_DIR)/netlist_windows.txt
	@cmp -s $(POWER_DIR)/rtl_windows.txt $(POWER_DIR)/netlist_windows.txt \
	    || { echo "CHECK idle-power FAIL the netlist moves the windows"; exit 1; }
	@python3 scripts/vcd_windows.py $(POWER_DIR)/dump.vcd $(POWER_DIR)/load.vcd $(POWER_DIR)/idle.vcd > $@.run \
	    || { rm -f $@.run; echo "CHECK idle-power FAIL no windows in $(POWER_DIR)/dump.vcd"; exit 1; }
	@rm -f $(POWER_DIR)/dump.vcd
	@mv $@.run $@

# ------------------------------------------------------------------------------
# Cell power of each window, and the check
# ------------------------------------------------------------------------------

# $(1) activity, $(2) result, $(3) log name, $(4) corner (typical or slow)
window_power = $(LAYOUT) run RUN_SCRIPT=$(abspath flow/idle_power.tcl) RUN_LOG_NAME_STEM=$(3) POWER_CORNER=$(4) \
               POWER_SDC=$(abspath $(SDC_FUNC)) POWER_VCD=$(abspath $(1)) POWER_PART=$(abspath $(2)) > /dev/null \
               || { echo "CHECK idle-power FAIL no power for $(1), see $(LOGS)/$(3).log"; exit 1; }

$(POWER_DIR)/%.part: $(POWER_DIR)/windows.txt $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef flow/idle_power.tcl
	@rm -f $@
	@$(call window_power,$(POWER_DIR)/$*.vcd,$@,6_idle_power_$*,typical)

# The specification's targets stand at SS, 0.63 V, 100 C, where leakage,
# which no gate cuts, is several times that of the typical corner
$(POWER_DIR)/slow/%.part: $(POWER_DIR)/windows.txt $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef flow/idle_power.tcl
	@mkdir -p $(@D) && rm -f $@
	@$(call window_power,$(POWER_DIR)/$*.vcd,$@,6_idle_power_slow_$*,slow)

# Both corners are held to the limit
idle-power: $(POWER_DIR)/load.part $(POWER_DIR)/idle.part $(POWER_DIR)/slow/load.part $(POWER_DIR)/slow/idle.part
	@rm -f $(POWER_RESULT) $(POWER_SLOW)
	@status=0; \
	python3 scripts/idle_power.py $(POWER_DIR)/windows.txt $(wordlist 1,2,$^) $(POWER_RESULT) typical || status=1; \
	python3 scripts/idle_power.py $(POWER_DIR)/windows.txt $(wordlist 3,4,$^) $(POWER_SLOW) slow || status=1; \
	exit $$status

# The clock trees' cells over the idle window at SS, ahead of the gates and
# behind them, to tell what moves the idle figure from one layout to the
# next; a report, not a check
IDLE_TREE = $(CHECK_DIR)/idle_tree_$(FLOW_VARIANT).txt

.PHONY: idle-tree
idle-tree: $(POWER_DIR)/windows.txt $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef flow/idle_tree.tcl
	@rm -f $(IDLE_TREE)
	@$(LAYOUT) run RUN_SCRIPT=$(abspath flow/idle_tree.tcl) RUN_LOG_NAME_STEM=6_idle_tree \
	    POWER_SDC=$(abspath $(SDC_FUNC)) POWER_VCD=$(abspath $(POWER_DIR)/idle.vcd) IDLE_TREE=$(abspath $(IDLE_TREE)) \
	    > /dev/null || { echo "idle-tree: no report, see $(LOGS)/6_idle_tree.log"; exit 1; }
	@cat $(IDLE_TREE)

# The check must reject an idle slot that carries the load activity
POWER_BAD_CASE = tests/cases/idle_power_swapped

idle-power-bad: $(POWER_DIR)/load.part
	@mkdir -p $(CHECK_DIR)/cases
	@$(call window_power,$(POWER_DIR)/load.vcd,$(CHECK_DIR)/cases/idle_swapped.part,6_idle_power_swapped,typical)
	@if python3 scripts/idle_power.py $(POWER_DIR)/windows.txt $< $(CHECK_DIR)/cases/idle_swapped.part \
	        $(CHECK_DIR)/cases/idle_swapped.txt > $(CHECK_DIR)/idle_power_bad.log; then \
	    cat $(CHECK_DIR)/idle_power_bad.log; echo "idle power check passed an idle slot under load"; exit 1; fi
	@grep "CHECK idle-power" $(CHECK_DIR)/idle_power_bad.log
	@grep -q -F "$$(cat $(POWER_BAD_CASE)/expected.txt)" $(CHECK_DIR)/idle_power_bad.log

# ==============================================================================
# Release 2.0: new base layout with a clock gate for each SRAM
# ==============================================================================

# Release 2.0 is release 1.2's sources with a third patch applied in a copy,
# which puts a clock gate ahead of every SRAM macro; the testbench stays
# release 1.2's. It is synthesized by the same script and laid out by the
# whole flow of release 1.0 on the same outline, pins and macro places.
LP_PATCH_FILE = eco/release_2_0.patch
LP_SOURCE     = $(LP_DIR)/source
LP_STAMP      = $(LP_SOURCE)/applied
LP_RESULTS    = $(LAYOUT_HOME)/results/asap7/bcc/lp

# The checks of release 2.0 run in a make of their own on the lp variant.
# The checks that simulate release 2.0's sources take them from CHECK_SOURCE.
LP_CHECK_VARS = FLOW_VARIANT=lp RTL_DIR=$(LP_SOURCE)/rtl BENCH_ROOT=$(LP_SOURCE) EQ_STAGES=$(LP_DIR)/synth/stages \
                UNIT_RTL=$(LP_SOURCE)/rtl
CHECK_SOURCE ?= $(LP_SOURCE)
CHECK_STAMP  ?= $(LP_STAMP)

.PHONY: lp-source lp-synth lp
lp-source: $(LP_STAMP)
lp-synth:  $(LP_SYNTH)

lp: $(LP_SYNTH)
	$(MAKE) --no-print-directory FLOW_VARIANT=lp $(LP_RESULTS)/6_final.def $(LP_RESULTS)/6_final.gds

# The SRAM gates by their macros, over the routed layout
SRAM_IMAGE ?= $(abspath $(BUILD_DIR))/sram_gates.png

.PHONY: sram-image
sram-image: $(LP_RESULTS)/6_final.def
	$(MAKE) --no-print-directory FLOW_VARIANT=lp routed-image ROUTED_IMAGE=$(abspath $(BUILD_DIR))/routed_lp.png \
	    ROUTED_IMAGE_ENV="SRAM_IMAGE=$(SRAM_IMAGE)"

$(LP_STAMP): $(METAL_STAMP) $(LP_PATCH_FILE)
	rm -rf $(LP_SOURCE) && mkdir -p $(LP_SOURCE)
	cp -r $(METAL_SOURCE)/rtl $(METAL_SOURCE)/model $(METAL_SOURCE)/tb $(LP_SOURCE)/
	patch -s -p1 -d $(LP_SOURCE) < $(LP_PATCH_FILE)
	touch $@

# The patch adds no file, so the file names follow those of release 1.0
$(LP_SYNTH): $(LP_STAMP) $(SDC_FUNC) tools/synth.tcl
	$(call synthesize,$(LP_DIR)/synth,$(patsubst rtl/%,$(LP_SOURCE)/rtl/%,$(wildcard rtl/*.sv)))

# ==============================================================================
# Release 3.0: the 1.2288 GHz grade of release 2.0
# ==============================================================================

# Releases 5.0 and 3.0 carry four more patches after their own. The first
# mends the symbol boundaries at a burst's start and after a FIFO restart,
# the AXI slave's handshakes and responses around resets, and the FIFO's
# reset handshake (Interface Specification, sections 2.2, 3.2 and 3.3). The
# second mends the symbol boundaries after a pause of the stream and the
# burst after a FIFO restart, the third the symbol that waits when a pause
# of the stream ends a burst, and the fourth the delayed strobe that comes
# at the edge at which that symbol opens (section 3.3). Releases 1.0 to 2.0
# and 4.0 are built without them.
MEND_PATCH_FILE   = eco/sample_axi_reset.patch eco/sample_pause.patch eco/sample_burst_end.patch \
                    eco/sample_strobe_behind.patch
PRIOR_PATCH_FILE  = eco/sample_axi_reset.patch
SECOND_PATCH_FILE = eco/sample_axi_reset.patch eco/sample_pause.patch
THIRD_PATCH_FILE  = eco/sample_axi_reset.patch eco/sample_pause.patch eco/sample_burst_end.patch

# Release 3.0 is release 2.0's sources with a fourth patch applied in a copy,
# which changes the ID; the testbench stays as it is. It is synthesized by
# the same script against the constraints of the faster grade and laid out
# by the whole flow on release 2.0's outline, pins and macro places.
HS_PATCH_FILE = eco/release_3_0.patch $(MEND_PATCH_FILE)
HS_SOURCE     = $(HS_DIR)/source
HS_STAMP      = $(HS_SOURCE)/applied
HS_RESULTS    = $(LAYOUT_HOME)/results/asap7/bcc/hs

# The checks of release 3.0 run in a make of their own on the hs variant
HS_CHECK_VARS = FLOW_VARIANT=hs SPEED_GRADE=hs RTL_DIR=$(HS_SOURCE)/rtl BENCH_ROOT=$(HS_SOURCE) \
                EQ_STAGES=$(HS_DIR)/synth/stages UNIT_RTL=$(HS_SOURCE)/rtl CHECK_SOURCE=$(HS_SOURCE) \
                CHECK_STAMP=$(HS_STAMP) SRAM_CLOCK_NETLIST=$(HS_RESULTS)/6_final.v POWER_PERIOD_NS=0.813802 \
                BENCH_PERIOD_NS=0.813802

.PHONY: hs-source hs-synth hs
hs-source: $(HS_STAMP)
hs-synth:  $(HS_SYNTH)

hs: $(HS_SYNTH)
	$(MAKE) --no-print-directory FLOW_VARIANT=hs $(HS_RESULTS)/6_final.def $(HS_RESULTS)/6_final.gds

# The core_clk path from the west root to the east port registers, over the
# routed layout of release 3.0
TRUNK_IMAGE ?= $(abspath $(BUILD_DIR))/trunk_hs.png

.PHONY: trunk-image
trunk-image: $(HS_RESULTS)/6_final.def
	$(MAKE) --no-print-directory FLOW_VARIANT=hs routed-image ROUTED_IMAGE=$(abspath $(BUILD_DIR))/routed_hs.png \
	    ROUTED_IMAGE_ENV="TRUNK_IMAGE=$(TRUNK_IMAGE)"

$(HS_STAMP): $(LP_STAMP) $(HS_PATCH_FILE)
	rm -rf $(HS_SOURCE) && mkdir -p $(HS_SOURCE)
	cp -r $(LP_SOURCE)/rtl $(LP_SOURCE)/model $(LP_SOURCE)/tb $(HS_SOURCE)/
	for patch_file in $(HS_PATCH_FILE); do patch -s -p1 -d $(HS_SOURCE) < $$patch_file || exit 1; done
	touch $@

# Synthesized against the constraints of the 1.2288 GHz grade
$(HS_SYNTH): export SPEED_GRADE = hs
$(HS_SYNTH): $(HS_STAMP) $(SDC_FUNC) tools/synth.tcl
	$(call synthesize,$(HS_DIR)/synth,$(patsubst rtl/%,$(HS_SOURCE)/rtl/%,$(wildcard rtl/*.sv)))

# ==============================================================================
# Release 4.0: release 2.0 in an outline 15% smaller
# ==============================================================================

# Release 4.0 is release 2.0's sources with a fifth patch applied in a copy,
# which changes the ID; the testbench stays as it is. It is synthesized by
# the same script against release 2.0's constraints and laid out by the
# whole flow in its own outline, with release 2.0's ports in their order
# along the same edges (Design Plan, section 16).
AR_PATCH_FILE = eco/release_4_0.patch
AR_SOURCE     = $(AR_DIR)/source
AR_STAMP      = $(AR_SOURCE)/applied
AR_RESULTS    = $(LAYOUT_HOME)/results/asap7/bcc/ar

# The checks of release 4.0 run in a make of their own on the ar variant
AR_CHECK_VARS = FLOW_VARIANT=ar RTL_DIR=$(AR_SOURCE)/rtl BENCH_ROOT=$(AR_SOURCE) \
                EQ_STAGES=$(AR_DIR)/synth/stages UNIT_RTL=$(AR_SOURCE)/rtl CHECK_SOURCE=$(AR_SOURCE) \
                CHECK_STAMP=$(AR_STAMP) SRAM_CLOCK_NETLIST=$(AR_RESULTS)/6_final.v

.PHONY: ar-source ar-synth ar
ar-source: $(AR_STAMP)
ar-synth:  $(AR_SYNTH)

ar: $(AR_SYNTH)
	$(MAKE) --no-print-directory FLOW_VARIANT=ar $(AR_RESULTS)/6_final.def $(AR_RESULTS)/6_final.gds

$(AR_STAMP): $(LP_STAMP) $(AR_PATCH_FILE)
	rm -rf $(AR_SOURCE) && mkdir -p $(AR_SOURCE)
	cp -r $(LP_SOURCE)/rtl $(LP_SOURCE)/model $(LP_SOURCE)/tb $(AR_SOURCE)/
	patch -s -p1 -d $(AR_SOURCE) < $(AR_PATCH_FILE)
	touch $@

$(AR_SYNTH): $(AR_STAMP) $(SDC_FUNC) tools/synth.tcl
	$(call synthesize,$(AR_DIR)/synth,$(patsubst rtl/%,$(AR_SOURCE)/rtl/%,$(wildcard rtl/*.sv)))

# ==============================================================================
# Release 5.0: release 4.0 with the measurement store in two 256x256 macros
# ==============================================================================

# Release 5.0 is release 4.0's sources with a sixth patch applied in a copy,
# which puts each beam's entry in two 256x256 macros and changes the ID; the
# testbench stays as it is. It is synthesized by the same script and laid
# out by the whole flow in release 4.0's outline, with every pin where
# release 4.0's routed layout has it (Design Plan, section 17).
WM_PATCH_FILE = eco/release_5_0.patch $(MEND_PATCH_FILE)
WM_SOURCE     = $(WM_DIR)/source
WM_STAMP      = $(WM_SOURCE)/applied
WM_RESULTS    = $(LAYOUT_HOME)/results/asap7/bcc/wm
WM_RTL        = $(filter-out %/bcc_sram_256x64.sv,$(patsubst rtl/%,$(WM_SOURCE)/rtl/%,$(wildcard rtl/*.sv))) \
                $(WM_SOURCE)/rtl/bcc_sram_256x256.sv

# The checks of release 5.0 run in a make of their own on the wm variant
WM_CHECK_VARS = FLOW_VARIANT=wm RTL_DIR=$(WM_SOURCE)/rtl BENCH_ROOT=$(WM_SOURCE) \
                EQ_STAGES=$(WM_DIR)/synth/stages UNIT_RTL=$(WM_SOURCE)/rtl CHECK_SOURCE=$(WM_SOURCE) \
                CHECK_STAMP=$(WM_STAMP) SRAM_CLOCK_NETLIST=$(WM_RESULTS)/6_final.v

.PHONY: wm-source wm-synth wm
wm-source: $(WM_STAMP)
wm-synth:  $(WM_SYNTH)

# Release 4.0's routed layout gives the pins
wm: $(WM_SYNTH) ar
	$(MAKE) --no-print-directory FLOW_VARIANT=wm $(WM_RESULTS)/6_final.def $(WM_RESULTS)/6_final.gds

# The start of release 5.0's [frozen] table: release 4.0's routed DEF
# without its eight 256x64 banks, since sign-off reads the start with
# release 5.0's macro views
WM_SOCKET = $(WM_DIR)/socket_4_0.def

.PHONY: wm-socket
wm-socket: $(WM_SOCKET)

$(WM_SOCKET): $(AR_RESULTS)/6_final.def scripts/socket_def.py
	python3 scripts/socket_def.py $< $@ fakeram_256x64

$(WM_STAMP): $(AR_STAMP) $(WM_PATCH_FILE)
	rm -rf $(WM_SOURCE) && mkdir -p $(WM_SOURCE)
	cp -r $(AR_SOURCE)/rtl $(AR_SOURCE)/model $(AR_SOURCE)/tb $(WM_SOURCE)/
	for patch_file in $(WM_PATCH_FILE); do patch -s -E -p1 -d $(WM_SOURCE) < $$patch_file || exit 1; done
	touch $@

# Release 5.0 and 3.0 with the first mend alone, with the first two and
# with the first three, the sources of the bad cases of make sample-pause
WM_PRIOR        = $(WM_DIR)/prior
WM_PRIOR_STAMP  = $(WM_PRIOR)/applied
HS_PRIOR        = $(HS_DIR)/prior
HS_PRIOR_STAMP  = $(HS_PRIOR)/applied
WM_SECOND       = $(WM_DIR)/second
WM_SECOND_STAMP = $(WM_SECOND)/applied
HS_SECOND       = $(HS_DIR)/second
HS_SECOND_STAMP = $(HS_SECOND)/applied
WM_THIRD        = $(WM_DIR)/third
WM_THIRD_STAMP  = $(WM_THIRD)/applied
HS_THIRD        = $(HS_DIR)/third
HS_THIRD_STAMP  = $(HS_THIRD)/applied

$(WM_THIRD_STAMP): $(AR_STAMP) eco/release_5_0.patch $(THIRD_PATCH_FILE)
	rm -rf $(WM_THIRD) && mkdir -p $(WM_THIRD)
	cp -r $(AR_SOURCE)/rtl $(AR_SOURCE)/model $(AR_SOURCE)/tb $(WM_THIRD)/
	for patch_file in eco/release_5_0.patch $(THIRD_PATCH_FILE); do \
	    patch -s -E -p1 -d $(WM_THIRD) < $$patch_file || exit 1; done
	touch $@

$(HS_THIRD_STAMP): $(LP_STAMP) eco/release_3_0.patch $(THIRD_PATCH_FILE)
	rm -rf $(HS_THIRD) && mkdir -p $(HS_THIRD)
	cp -r $(LP_SOURCE)/rtl $(LP_SOURCE)/model $(LP_SOURCE)/tb $(HS_THIRD)/
	for patch_file in eco/release_3_0.patch $(THIRD_PATCH_FILE); do \
	    patch -s -p1 -d $(HS_THIRD) < $$patch_file || exit 1; done
	touch $@

$(WM_SECOND_STAMP): $(AR_STAMP) eco/release_5_0.patch $(SECOND_PATCH_FILE)
	rm -rf $(WM_SECOND) && mkdir -p $(WM_SECOND)
	cp -r $(AR_SOURCE)/rtl $(AR_SOURCE)/model $(AR_SOURCE)/tb $(WM_SECOND)/
	for patch_file in eco/release_5_0.patch $(SECOND_PATCH_FILE); do \
	    patch -s -E -p1 -d $(WM_SECOND) < $$patch_file || exit 1; done
	touch $@

$(HS_SECOND_STAMP): $(LP_STAMP) eco/release_3_0.patch $(SECOND_PATCH_FILE)
	rm -rf $(HS_SECOND) && mkdir -p $(HS_SECOND)
	cp -r $(LP_SOURCE)/rtl $(LP_SOURCE)/model $(LP_SOURCE)/tb $(HS_SECOND)/
	for patch_file in eco/release_3_0.patch $(SECOND_PATCH_FILE); do \
	    patch -s -p1 -d $(HS_SECOND) < $$patch_file || exit 1; done
	touch $@

$(WM_PRIOR_STAMP): $(AR_STAMP) eco/release_5_0.patch $(PRIOR_PATCH_FILE)
	rm -rf $(WM_PRIOR) && mkdir -p $(WM_PRIOR)
	cp -r $(AR_SOURCE)/rtl $(AR_SOURCE)/model $(AR_SOURCE)/tb $(WM_PRIOR)/
	for patch_file in eco/release_5_0.patch $(PRIOR_PATCH_FILE); do \
	    patch -s -E -p1 -d $(WM_PRIOR) < $$patch_file || exit 1; done
	touch $@

$(HS_PRIOR_STAMP): $(LP_STAMP) eco/release_3_0.patch $(PRIOR_PATCH_FILE)
	rm -rf $(HS_PRIOR) && mkdir -p $(HS_PRIOR)
	cp -r $(LP_SOURCE)/rtl $(LP_SOURCE)/model $(LP_SOURCE)/tb $(HS_PRIOR)/
	for patch_file in eco/release_3_0.patch $(PRIOR_PATCH_FILE); do \
	    patch -s -p1 -d $(HS_PRIOR) < $$patch_file || exit 1; done
	touch $@

$(WM_SYNTH): MACROS = $(WM_MACROS)
$(WM_SYNTH): $(WM_STAMP) $(SDC_FUNC) tools/synth.tcl
	$(call synthesize,$(WM_DIR)/synth,$(WM_RTL))

# ------------------------------------------------------------------------------
# Port cells at their pins
# ------------------------------------------------------------------------------

# Each port of release 4.0 drives, or is driven by, one cell at its pin: at
# most 5 um beyond the nearest free site, which lies behind the macros and
# their halos where they stand at the edge, and behind the root inset for a
# clock. adc_clk alone drives a cell for each of its two branches.
PORT_CELLS       = $(BUILD_DIR)/port_cells.txt
PORT_CELL_LEFS   = $(SC_LEF) $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
PORT_CELL_ARGS   = --lef $(PORT_CELL_LEFS) --clocks core_clk cfg_clk adc_clk \
                   --allow "adc_clk=each of its two branches is balanced with delay stages of its own"
PORT_CELL_CASE   = tests/cases/port_cell_moved

.PHONY: port-cells port-cells-bad
port-cells: $(RESULTS)/6_final.def scripts/port_cells.py
	@python3 scripts/port_cells.py $< $(PORT_CELLS) $(PORT_CELL_ARGS)

# The check must reject a layout with rx_valid's cell 20 um inside the edge
port-cells-bad: $(RESULTS)/6_final.def scripts/port_cells.py $(PORT_CELL_CASE)/generate.py
	@mkdir -p $(BUILD_DIR)/cases
	@python3 $(PORT_CELL_CASE)/generate.py $< $(BUILD_DIR)/cases/port_cell_moved.def
	@if python3 scripts/port_cells.py $(BUILD_DIR)/cases/port_cell_moved.def $(BUILD_DIR)/cases/port_cells_bad.txt \
	        $(PORT_CELL_ARGS) > $(BUILD_DIR)/cases/port_cells_bad.log; then \
	    cat $(BUILD_DIR)/cases/port_cells_bad.log; echo "port cell check passed a cell moved from its pin"; exit 1; fi
	@cat $(BUILD_DIR)/cases/port_cells_bad.log
	@grep -q -F "$$(cat $(PORT_CELL_CASE)/expected.txt)" $(BUILD_DIR)/cases/port_cells_bad.log

# Outline and pin places by edge, from the routed layout, for the
# Integration Notes. Release 5.0 sits in release 4.0's socket, so its table
# must equal release 4.0's line for line, the title lines apart.
SOCKET_PINS ?= runs/socket_4_0.txt
SOCKET_DIR   = $(BUILD_DIR)/socket
SOCKET_CASE  = tests/cases/socket_pin_moved

# $(1) socket table held against release 4.0's
socket_compare = grep -v '^\#' $(SOCKET_PINS) > $(1).reference && grep -v '^\#' $(1) > $(1).body && \
    if diff $(1).reference $(1).body > $(1).diff; then echo "SOCKET PINS PASSED: $(1) equals $(SOCKET_PINS)"; \
    else head -20 $(1).diff; echo "SOCKET PINS FAILED: $(1) differs from $(SOCKET_PINS)"; exit 1; fi

.PHONY: socket-pins socket-pins-bad
ifeq ($(FLOW_VARIANT),wm)
socket-pins: $(WM_RESULTS)/6_final.def scripts/socket_pins.py
	mkdir -p $(SOCKET_DIR)
	python3 scripts/socket_pins.py $< $(SOCKET_DIR)/socket_5_0.txt "Socket of release 5.0 (configuration bcc_wm)"
	@$(call socket_compare,$(SOCKET_DIR)/socket_5_0.txt)
else
socket-pins: $(AR_RESULTS)/6_final.def scripts/socket_pins.py
	python3 scripts/socket_pins.py $< $(SOCKET_PINS) "Socket of release 4.0 (configuration bcc_ar)"
endif

# The comparison must reject release 4.0's layout with rx_valid's pin moved
# by 0.384 um along the west edge
socket-pins-bad: $(AR_RESULTS)/6_final.def scripts/socket_pins.py $(SOCKET_CASE)/generate.py
	mkdir -p $(SOCKET_DIR)
	python3 $(SOCKET_CASE)/generate.py $< $(SOCKET_DIR)/pin_moved.def
	python3 scripts/socket_pins.py $(SOCKET_DIR)/pin_moved.def $(SOCKET_DIR)/pin_moved.txt "Socket with a pin moved"
	if ($(call socket_compare,$(SOCKET_DIR)/pin_moved.txt)) > $(SOCKET_DIR)/pin_moved.log; then \
	    cat $(SOCKET_DIR)/pin_moved.log; echo "socket comparison passed a moved pin"; exit 1; fi
	cat $(SOCKET_DIR)/pin_moved.log
	grep -q -F "$$(cat $(SOCKET_CASE)/expected.txt)" $(SOCKET_DIR)/pin_moved.log

# ------------------------------------------------------------------------------
# Late delayed strobe against the read side's wait
# ------------------------------------------------------------------------------

# The sample FIFO and the symbol control alone, with a delayed strobe 0 to 5
# cycles after its symbol's first vector (Interface Specification, section
# 3.3) at both grades' core periods: no vector may be lost or discarded. The
# bad case lets the strobe come 8 cycles late, which the wait does not cover.
LATE_FILES = $(RTL_DIR)/bcc_sync.sv $(RTL_DIR)/bcc_clock_gate.sv $(RTL_DIR)/bcc_sample_fifo.sv \
             $(RTL_DIR)/bcc_symbol_ctrl.sv tests/reset_xcheck/icg_model.sv tests/sample_window/bcc_late_strobe.sv
LATE_BAD_CASE = tests/cases/late_strobe_eight

# $(1) plusargs, $(2) run name
late_strobe = mkdir -p $(CHECK_DIR); printf '%s\n' $(LATE_FILES) > $(CHECK_DIR)/$(2).f; \
    $(call four_state_sim,$(CHECK_DIR)/$(2).f,bcc_late_strobe) $(1) > $(CHECK_DIR)/$(2).log 2>&1; \
    grep -o "CHECK late-strobe .*" $(CHECK_DIR)/$(2).log || echo "CHECK late-strobe FAIL no result in $(CHECK_DIR)/$(2).log"

.PHONY: late-strobe late-strobe-bad
late-strobe: $(LATE_FILES)
	@$(call late_strobe,+late=5 +core=0.813802,late_strobe_hs)
	@grep -q "CHECK late-strobe PASS" $(CHECK_DIR)/late_strobe_hs.log
	@$(call late_strobe,+late=5 +core=0.941176,late_strobe_lp)
	@grep -q "CHECK late-strobe PASS" $(CHECK_DIR)/late_strobe_lp.log

late-strobe-bad: $(LATE_FILES) $(LATE_BAD_CASE)/expected.txt
	@$(call late_strobe,+late=8 +core=0.813802,late_strobe_bad)
	@grep -q -F "$$(cat $(LATE_BAD_CASE)/expected.txt)" $(CHECK_DIR)/late_strobe_bad.log

# ------------------------------------------------------------------------------
# Symbols at burst starts and after an adc_clk reset
# ------------------------------------------------------------------------------

# The whole block at its ports, at three adc_clk phases. Bursts whose first
# delayed strobe comes from four vectors before to 5 cycles after the first
# vector (Interface Specification, section 3.3), and an adc_clk reset in
# mid-symbol followed by a second burst: every symbol must take exactly its
# own vectors. Release 5.0 runs at 941.176 ps and release 3.0 at 813.802 ps.
# The bad case is release 4.0, which still loses the first vector of a burst.
ALIGN_TEST     = tests/sample_align/bcc_sample_align.sv
ALIGN_BAD_CASE = tests/cases/sample_align_unmended
ALIGN_WALL    ?= 150
ALIGN_WM_FILES = $(wildcard $(WM_SOURCE)/rtl/*.sv) $(WM_SOURCE)/macros/fakeram7_256x256.sv \
                 tb/macros/fakeram7_256x32.sv tb/macros/fakeram_256x128.sv
ALIGN_HS_FILES = $(wildcard $(HS_SOURCE)/rtl/*.sv) $(wildcard tb/macros/*.sv)
ALIGN_AR_FILES = $(wildcard $(AR_SOURCE)/rtl/*.sv) $(wildcard tb/macros/*.sv)

# $(1) design files, $(2) core period in ns, $(3) run name
sample_align = mkdir -p $(CHECK_DIR); \
    printf '%s\n' $(1) tests/reset_xcheck/icg_model.sv $(ALIGN_TEST) > $(CHECK_DIR)/$(3).f; \
    timeout $(ALIGN_WALL) $(call four_state_sim,$(CHECK_DIR)/$(3).f,bcc_sample_align) +core=$(2) \
        > $(CHECK_DIR)/$(3).log 2>&1; \
    grep -o "CHECK sample-align .*" $(CHECK_DIR)/$(3).log \
        || echo "CHECK sample-align FAIL no result in $(CHECK_DIR)/$(3).log"

.PHONY: sample-align sample-align-bad sample-align-mutant
sample-align: $(WM_STAMP) $(HS_STAMP) $(ALIGN_TEST)
	@$(call sample_align,$(ALIGN_WM_FILES),0.941176,sample_align_wm)
	@$(call sample_align,$(ALIGN_HS_FILES),0.813802,sample_align_hs)
	@grep -q "CHECK sample-align PASS" $(CHECK_DIR)/sample_align_wm.log
	@grep -q "CHECK sample-align PASS" $(CHECK_DIR)/sample_align_hs.log

sample-align-bad: $(AR_STAMP) $(ALIGN_TEST) $(ALIGN_BAD_CASE)/expected.txt
	@$(call sample_align,$(ALIGN_AR_FILES),0.941176,sample_align_bad)
	@grep -q -x -E "$$(cat $(ALIGN_BAD_CASE)/expected.txt)" $(CHECK_DIR)/sample_align_bad.log

# Replays the control mutant that sign-off's mutants left alive in release
# 5.0's symbol control: with no symbol open, the first vector after a pause
# is discarded at once. The check must fail on the bursts' starts.
ALIGN_MUTANT_DIR  = $(CHECK_DIR)/sample_align_mutant
ALIGN_MUTANT_LINE = assign discard_waits = open_discards

sample-align-mutant: $(WM_STAMP) $(ALIGN_TEST)
	@rm -rf $(ALIGN_MUTANT_DIR) && mkdir -p $(ALIGN_MUTANT_DIR)
	@cp $(WM_SOURCE)/rtl/*.sv $(ALIGN_MUTANT_DIR)/
	@sed -i "s/$(ALIGN_MUTANT_LINE) /assign discard_waits = 1'b0 /" $(ALIGN_MUTANT_DIR)/bcc_symbol_ctrl.sv
	@diff $(WM_SOURCE)/rtl/bcc_symbol_ctrl.sv $(ALIGN_MUTANT_DIR)/bcc_symbol_ctrl.sv > $(ALIGN_MUTANT_DIR)/mutation.diff; \
	    test "$$(grep -c '^>' $(ALIGN_MUTANT_DIR)/mutation.diff)" -eq 1 || \
	    { echo "the mutation changed $$(grep -c '^>' $(ALIGN_MUTANT_DIR)/mutation.diff) lines, not 1"; exit 1; }
	@$(call sample_align,$(patsubst $(WM_SOURCE)/rtl/%,$(ALIGN_MUTANT_DIR)/%,$(ALIGN_WM_FILES)),0.941176,sample_align_mutant)
	@grep -q -E "^CHECK sample-align FAIL burst-start FAIL" $(CHECK_DIR)/sample_align_mutant.log

# ------------------------------------------------------------------------------
# Symbols after a pause of the stream and after an adc_clk reset
# ------------------------------------------------------------------------------

# The whole block at its ports. Bursts of three symbols, the first a data,
# sweep or vectorless downlink symbol, with a pause of 0 to 9 adc periods
# before the second, whose delayed strobe comes from four vectors before to
# 5 cycles after its first vector; a burst 28 to 300 cycles after one that
# an adc_clk reset has cut short; and a burst 18 to 27 cycles after one that
# an adc_clk reset has cut short, or 130 to 139 cycles after one whose last
# symbol is 1 to 4 vectors short, with its first delayed strobe at every
# core edge of the window; and the same two ends with the next burst led by
# a symbol of 3 vectors whose delayed strobe waits, the next one's 6 to 8
# edges later around the pause's end, and with a first symbol of 16 vectors
# to count BOUNDARY_ERRORS (Interface Specification, section 3.3). Every
# symbol checked must take exactly its own vectors. Release 5.0 runs at
# 941.176 ps and release 3.0 at 813.802 ps. The bad cases are release 5.0
# with the first mend alone, which loses a vector after a short pause or an
# open downlink symbol and misplaces the burst after the reset, with the
# first two mends, which drops the next burst's first symbol where its
# delayed strobe waits when the pause ends the burst, and with the first
# three, which drops it where the next delayed strobe comes at that edge.
# Release 3.0 runs in their place with
# PAUSE_BAD_FILES='$(PAUSE_HS_PRIOR_FILES)'
# PAUSE_SECOND_FILES='$(PAUSE_HS_SECOND_FILES)'
# PAUSE_THIRD_FILES='$(PAUSE_HS_THIRD_FILES)' PAUSE_BAD_CORE=0.813802.
PAUSE_TEST        = tests/sample_align/bcc_sample_pause.sv
PAUSE_BAD_CASE    = tests/cases/sample_pause_prior
PAUSE_SECOND_CASE = tests/cases/sample_pause_second
PAUSE_THIRD_CASE  = tests/cases/sample_pause_third
PAUSE_WALL       ?= 120

PAUSE_WM_FILES        = $(wildcard $(WM_SOURCE)/rtl/*.sv) $(WM_SOURCE)/macros/fakeram7_256x256.sv \
                        tb/macros/fakeram7_256x32.sv tb/macros/fakeram_256x128.sv
PAUSE_HS_FILES        = $(wildcard $(HS_SOURCE)/rtl/*.sv) $(wildcard tb/macros/*.sv)
PAUSE_WM_PRIOR_FILES  = $(wildcard $(WM_PRIOR)/rtl/*.sv) $(WM_PRIOR)/macros/fakeram7_256x256.sv \
                        tb/macros/fakeram7_256x32.sv tb/macros/fakeram_256x128.sv
PAUSE_HS_PRIOR_FILES  = $(wildcard $(HS_PRIOR)/rtl/*.sv) $(wildcard tb/macros/*.sv)
PAUSE_WM_SECOND_FILES = $(wildcard $(WM_SECOND)/rtl/*.sv) $(WM_SECOND)/macros/fakeram7_256x256.sv \
                        tb/macros/fakeram7_256x32.sv tb/macros/fakeram_256x128.sv
PAUSE_HS_SECOND_FILES = $(wildcard $(HS_SECOND)/rtl/*.sv) $(wildcard tb/macros/*.sv)
PAUSE_WM_THIRD_FILES  = $(wildcard $(WM_THIRD)/rtl/*.sv) $(WM_THIRD)/macros/fakeram7_256x256.sv \
                        tb/macros/fakeram7_256x32.sv tb/macros/fakeram_256x128.sv
PAUSE_HS_THIRD_FILES  = $(wildcard $(HS_THIRD)/rtl/*.sv) $(wildcard tb/macros/*.sv)
PAUSE_BAD_FILES      ?= $(PAUSE_WM_PRIOR_FILES)
PAUSE_SECOND_FILES   ?= $(PAUSE_WM_SECOND_FILES)
PAUSE_THIRD_FILES    ?= $(PAUSE_WM_THIRD_FILES)
PAUSE_BAD_CORE       ?= 0.941176

# $(1) design files, $(2) core period in ns, $(3) run name
sample_pause = mkdir -p $(CHECK_DIR); \
    printf '%s\n' $(1) tests/reset_xcheck/icg_model.sv $(PAUSE_TEST) > $(CHECK_DIR)/$(3).f; \
    timeout $(PAUSE_WALL) $(call four_state_sim,$(CHECK_DIR)/$(3).f,bcc_sample_pause) +core=$(2) \
        > $(CHECK_DIR)/$(3).log 2>&1; \
    grep -o "CHECK sample-pause .*" $(CHECK_DIR)/$(3).log \
        || echo "CHECK sample-pause FAIL no result in $(CHECK_DIR)/$(3).log"

.PHONY: sample-pause sample-pause-bad
sample-pause: $(WM_STAMP) $(HS_STAMP) $(PAUSE_TEST)
	@$(call sample_pause,$(PAUSE_WM_FILES),0.941176,sample_pause_wm)
	@$(call sample_pause,$(PAUSE_HS_FILES),0.813802,sample_pause_hs)
	@grep -q "CHECK sample-pause PASS" $(CHECK_DIR)/sample_pause_wm.log
	@grep -q "CHECK sample-pause PASS" $(CHECK_DIR)/sample_pause_hs.log

sample-pause-bad: $(WM_PRIOR_STAMP) $(HS_PRIOR_STAMP) $(WM_SECOND_STAMP) $(HS_SECOND_STAMP) $(WM_THIRD_STAMP) \
                  $(HS_THIRD_STAMP) $(PAUSE_TEST) $(PAUSE_BAD_CASE)/expected.txt $(PAUSE_SECOND_CASE)/expected.txt \
                  $(PAUSE_THIRD_CASE)/expected.txt
	@$(call sample_pause,$(PAUSE_BAD_FILES),$(PAUSE_BAD_CORE),sample_pause_bad)
	@$(call sample_pause,$(PAUSE_SECOND_FILES),$(PAUSE_BAD_CORE),sample_pause_second)
	@$(call sample_pause,$(PAUSE_THIRD_FILES),$(PAUSE_BAD_CORE),sample_pause_third)
	@grep -q -x -E "$$(cat $(PAUSE_BAD_CASE)/expected.txt)" $(CHECK_DIR)/sample_pause_bad.log
	@grep -q -x -E "$$(cat $(PAUSE_SECOND_CASE)/expected.txt)" $(CHECK_DIR)/sample_pause_second.log
	@grep -q -x -E "$$(cat $(PAUSE_THIRD_CASE)/expected.txt)" $(CHECK_DIR)/sample_pause_third.log

# The symbol control alone at the edge at which a pause ends a burst with a
# symbol waiting: a delayed strobe there waits behind a symbol of 3
# vectors, BOUNDARY_ERRORS counts the pause's end and a delayed strobe over
# a symbol of 8 vectors as two, also at a clear at that edge, and a
# delayed strobe at a FIFO restart opens its symbol at once (Interface
# Specification, sections 3.3 and 7.4). Both releases; the bad cases are
# release 5.0 with the first three mends, and two changes of the mended
# unit: the clear's count without the strobe's event, and the strobe's wait
# taken at a restart.
PAUSE_EDGE_TEST = tests/sample_align/bcc_pause_edge.sv
PAUSE_EDGE_CASE = tests/cases/pause_edge_mutants
PAUSE_EDGE_DIR  = $(CHECK_DIR)/pause_edge

# $(1) symbol control source, $(2) run name
pause_edge = mkdir -p $(PAUSE_EDGE_DIR); \
    printf '%s\n' $(1) $(PAUSE_EDGE_TEST) > $(PAUSE_EDGE_DIR)/$(2).f; \
    timeout $(PAUSE_WALL) $(call four_state_sim,$(PAUSE_EDGE_DIR)/$(2).f,bcc_pause_edge) \
        > $(PAUSE_EDGE_DIR)/$(2).log 2>&1; \
    grep -o "CHECK pause-edge .*" $(PAUSE_EDGE_DIR)/$(2).log \
        || echo "CHECK pause-edge FAIL no result in $(PAUSE_EDGE_DIR)/$(2).log"

.PHONY: pause-edge pause-edge-bad
pause-edge: $(WM_STAMP) $(HS_STAMP) $(PAUSE_EDGE_TEST)
	@$(call pause_edge,$(WM_SOURCE)/rtl/bcc_symbol_ctrl.sv,pause_edge_wm)
	@$(call pause_edge,$(HS_SOURCE)/rtl/bcc_symbol_ctrl.sv,pause_edge_hs)
	@grep -q "CHECK pause-edge PASS" $(PAUSE_EDGE_DIR)/pause_edge_wm.log
	@grep -q "CHECK pause-edge PASS" $(PAUSE_EDGE_DIR)/pause_edge_hs.log

pause-edge-bad: $(WM_STAMP) $(WM_THIRD_STAMP) $(PAUSE_EDGE_TEST) $(PAUSE_EDGE_CASE)/generate.py \
                $(wildcard $(PAUSE_EDGE_CASE)/expected_*.txt)
	@python3 $(PAUSE_EDGE_CASE)/generate.py $(WM_SOURCE)/rtl/bcc_symbol_ctrl.sv $(PAUSE_EDGE_DIR)/cases
	@$(call pause_edge,$(WM_THIRD)/rtl/bcc_symbol_ctrl.sv,pause_edge_third)
	@$(call pause_edge,$(PAUSE_EDGE_DIR)/cases/clear/bcc_symbol_ctrl.sv,pause_edge_clear)
	@$(call pause_edge,$(PAUSE_EDGE_DIR)/cases/restart/bcc_symbol_ctrl.sv,pause_edge_restart)
	@for run in third clear restart; do \
	    grep -q -x -E "$$(cat $(PAUSE_EDGE_CASE)/expected_$$run.txt)" $(PAUSE_EDGE_DIR)/pause_edge_$$run.log \
	        || { echo "pause-edge on the $$run case did not end as $(PAUSE_EDGE_CASE)/expected_$$run.txt"; exit 1; }; \
	done

# Sign-off's mutants left alive the flag that arms the first-vector wait,
# inverted where it is read; make sample-pause must fail on that mutant
PAUSE_MUTANT_DIR  = $(CHECK_DIR)/sample_pause_mutant
PAUSE_MUTANT_LINE = (first_armed | stream_paused)

.PHONY: sample-pause-mutant
sample-pause-mutant: $(WM_STAMP) $(PAUSE_TEST)
	@rm -rf $(PAUSE_MUTANT_DIR) && mkdir -p $(PAUSE_MUTANT_DIR)
	@cp $(WM_SOURCE)/rtl/*.sv $(PAUSE_MUTANT_DIR)/
	@sed -i "s/$(PAUSE_MUTANT_LINE)/(~first_armed | stream_paused)/" $(PAUSE_MUTANT_DIR)/bcc_symbol_ctrl.sv
	@diff $(WM_SOURCE)/rtl/bcc_symbol_ctrl.sv $(PAUSE_MUTANT_DIR)/bcc_symbol_ctrl.sv > $(PAUSE_MUTANT_DIR)/mutation.diff; \
	    test "$$(grep -c '^>' $(PAUSE_MUTANT_DIR)/mutation.diff)" -eq 1 || \
	    { echo "the mutation changed $$(grep -c '^>' $(PAUSE_MUTANT_DIR)/mutation.diff) lines, not 1"; exit 1; }
	@$(call sample_pause,$(patsubst $(WM_SOURCE)/rtl/%,$(PAUSE_MUTANT_DIR)/%,$(PAUSE_WM_FILES)),0.941176,sample_pause_mutant)
	@grep -q -E "^CHECK sample-pause FAIL pause FAIL [1-9]" $(CHECK_DIR)/sample_pause_mutant.log

# ------------------------------------------------------------------------------
# AXI slave around cfg_clk and core_clk resets
# ------------------------------------------------------------------------------

# The whole block at its ports, with requests withdrawn as rst_cfg_n falls,
# accesses taken at the first two cfg_clk edges of a reset with and without
# a core_clk reset, and accesses around the entry of core_clk logic into
# reset. Every handshake is logged, and the registers are read back after
# each trial. Release 5.0 runs at 941.176 ps and release 3.0 at 813.802 ps.
AXI_RESET_TEST     = tests/axi_reset/bcc_axi_reset.sv
AXI_RESET_DIR      = $(CHECK_DIR)/axi_reset
AXI_RESET_WALL    ?= 300
AXI_RESET_WM       = $(WM_RTL) $(WM_SOURCE)/macros/fakeram7_256x256.sv tb/macros/fakeram7_256x32.sv \
                     tb/macros/fakeram_256x128.sv
AXI_RESET_HS       = $(patsubst rtl/%,$(HS_SOURCE)/rtl/%,$(wildcard rtl/*.sv)) $(wildcard tb/macros/*.sv)
AXI_RESET_AR       = $(patsubst rtl/%,$(AR_SOURCE)/rtl/%,$(wildcard rtl/*.sv)) $(wildcard tb/macros/*.sv)
AXI_RESET_BAD_CASE = tests/cases/axi_reset_unmended

# $(1) sources, $(2) core period in ns, $(3) run name, $(4) more plusargs
axi_reset = mkdir -p $(AXI_RESET_DIR); \
    printf '%s\n' $(1) tests/reset_xcheck/icg_model.sv $(AXI_RESET_TEST) > $(AXI_RESET_DIR)/$(3).f; \
    timeout $(AXI_RESET_WALL) $(call four_state_sim,$(AXI_RESET_DIR)/$(3).f,bcc_axi_reset) +core=$(2) $(4) \
        > $(AXI_RESET_DIR)/$(3).log 2>&1; \
    grep -q "^core period $(2) ns" $(AXI_RESET_DIR)/$(3).log \
        || echo "CHECK axi-reset FAIL core period $(2) ns not taken in $(AXI_RESET_DIR)/$(3).log"; \
    grep "^GROUP" $(AXI_RESET_DIR)/$(3).log; \
    grep -o "CHECK axi-reset .*" $(AXI_RESET_DIR)/$(3).log \
        || echo "CHECK axi-reset FAIL no result in $(AXI_RESET_DIR)/$(3).log"

# $(1) core period in ns, $(2) run name
axi_reset_passed = grep -q "^core period $(1) ns" $(AXI_RESET_DIR)/$(2).log && \
    grep -q "CHECK axi-reset PASS" $(AXI_RESET_DIR)/$(2).log

.PHONY: axi-reset axi-reset-bad
axi-reset: $(WM_STAMP) $(HS_STAMP) $(AXI_RESET_TEST)
	@status=0; \
	$(call axi_reset,$(AXI_RESET_WM),0.941176,axi_reset_wm); \
	$(call axi_reset_passed,0.941176,axi_reset_wm) || status=1; \
	$(call axi_reset,$(AXI_RESET_HS),0.813802,axi_reset_hs); \
	$(call axi_reset_passed,0.813802,axi_reset_hs) || status=1; \
	exit $$status

# Release 4.0 keeps the faults, so the check must run to its end and fail
# on it in each group. Its core_clk logic enters reset at the second edge.
axi-reset-bad: $(AR_STAMP) $(AXI_RESET_TEST) $(AXI_RESET_BAD_CASE)/expected.txt
	@$(call axi_reset,$(AXI_RESET_AR),0.941176,axi_reset_bad,+core_entry=2)
	@if grep -q "CHECK axi-reset PASS" $(AXI_RESET_DIR)/axi_reset_bad.log; then \
	    echo "AXI reset check passed release 4.0"; exit 1; fi
	@while read -r pattern; do \
	    grep -q -x -E "$$pattern" $(AXI_RESET_DIR)/axi_reset_bad.log || { echo "missing: $$pattern"; exit 1; }; \
	done < $(AXI_RESET_BAD_CASE)/expected.txt

# ------------------------------------------------------------------------------
# Sample FIFO restart with late synchronizer bits
# ------------------------------------------------------------------------------

# The sample FIFO alone, with a synchronizer model in which chosen bits
# resolve one receiving edge late or early: every bit of each crossing bus
# alone, neighbouring pairs and each handshake bit early. After a reset pulse
# on either side, at pointer values 0 to 15, the read side pops only vectors
# written since the restart, and the write side counts no drop that a false
# full would add (Interface Specification, sections 3.1 and 3.2). After a
# core_clk reset with no vector near it, the read side leaves the hold within
# the handshake's bound and FIFO_DROPS reads the drops since the last adc_clk
# reset (section 2.2). Releases 5.0 and 3.0 run at their own core periods.
# The bad case is release 4.0,
# whose sides clear their pointers at the edge that raises the request, and
# it must pass with all bits resolving together.
FIFO_RESTART_TEST     = tests/fifo_restart/bcc_sync_skew.sv tests/reset_xcheck/icg_model.sv \
                        tests/fifo_restart/bcc_fifo_restart.sv
FIFO_RESTART_BAD_CASE = tests/cases/fifo_restart_unmended

# $(1) RTL folder, $(2) core period in ns, $(3) run name
fifo_restart = mkdir -p $(CHECK_DIR); \
    printf '%s\n' $(word 1,$(FIFO_RESTART_TEST)) $(1)/bcc_clock_gate.sv $(1)/bcc_sample_fifo.sv \
        $(wordlist 2,3,$(FIFO_RESTART_TEST)) > $(CHECK_DIR)/$(3).f; \
    $(call four_state_sim,$(CHECK_DIR)/$(3).f,bcc_fifo_restart) +core=$(2) > $(CHECK_DIR)/$(3).log 2>&1; \
    grep -E "^(FIRST FAILURE|  fault:|SANITY fifo-restart )" $(CHECK_DIR)/$(3).log; \
    grep -o "CHECK fifo-restart .*" $(CHECK_DIR)/$(3).log || echo "CHECK fifo-restart FAIL no result in $(CHECK_DIR)/$(3).log"

.PHONY: fifo-restart fifo-restart-bad fifo-restart-mutant
fifo-restart: $(WM_STAMP) $(HS_STAMP) $(FIFO_RESTART_TEST)
	@$(call fifo_restart,$(WM_SOURCE)/rtl,0.941176,fifo_restart_wm)
	@$(call fifo_restart,$(HS_SOURCE)/rtl,0.813802,fifo_restart_hs)
	@grep -q "CHECK fifo-restart PASS" $(CHECK_DIR)/fifo_restart_wm.log && \
	    grep -q "CHECK fifo-restart PASS" $(CHECK_DIR)/fifo_restart_hs.log

fifo-restart-bad: $(AR_STAMP) $(FIFO_RESTART_TEST) $(FIFO_RESTART_BAD_CASE)/expected.txt
	@$(call fifo_restart,$(AR_SOURCE)/rtl,0.941176,fifo_restart_bad)
	@if grep -q "CHECK fifo-restart PASS" $(CHECK_DIR)/fifo_restart_bad.log; then \
	    echo "FIFO restart check passed release 4.0's FIFO"; exit 1; fi
	@grep -q "SANITY fifo-restart PASS" $(CHECK_DIR)/fifo_restart_bad.log || \
	    { echo "release 4.0's FIFO fails with all bits together, so the late bit is not shown to cause it"; exit 1; }
	@grep -q -F "$$(cat $(FIFO_RESTART_BAD_CASE)/expected.txt)" $(CHECK_DIR)/fifo_restart_bad.log

# Release 5.0's FIFO with the read side's exit from the hold waiting for a
# nonzero write pointer instead of a zero one. After a core reset with no
# vector offered, its read side stays held until the next write, so the
# check must fail on the handshake bound.
FIFO_MUTANT_DIR  = $(CHECK_DIR)/fifo_restart_mutant
FIFO_MUTANT_LINE = if (!read_request && !write_acknowledge_at_read && write_gray_at_read

fifo-restart-mutant: $(WM_STAMP) $(FIFO_RESTART_TEST)
	@rm -rf $(FIFO_MUTANT_DIR) && mkdir -p $(FIFO_MUTANT_DIR)
	@cp $(WM_SOURCE)/rtl/bcc_clock_gate.sv $(WM_SOURCE)/rtl/bcc_sample_fifo.sv $(FIFO_MUTANT_DIR)/
	@sed -i "s/\($(FIFO_MUTANT_LINE)\) == '0) begin/\1 != '0) begin/" $(FIFO_MUTANT_DIR)/bcc_sample_fifo.sv
	@diff $(WM_SOURCE)/rtl/bcc_sample_fifo.sv $(FIFO_MUTANT_DIR)/bcc_sample_fifo.sv > $(FIFO_MUTANT_DIR)/mutation.diff; \
	    test "$$(grep -c '^<' $(FIFO_MUTANT_DIR)/mutation.diff)" -eq 1 && \
	    test "$$(grep -c '^>' $(FIFO_MUTANT_DIR)/mutation.diff)" -eq 1 || \
	    { echo "the mutation changed $$(grep -c '^>' $(FIFO_MUTANT_DIR)/mutation.diff) lines, not 1"; exit 1; }
	@$(call fifo_restart,$(FIFO_MUTANT_DIR),0.941176,fifo_restart_mutant)
	@grep -q "CHECK fifo-restart FAIL" $(CHECK_DIR)/fifo_restart_mutant.log || \
	    { echo "FIFO restart check did not fail on the mutant"; exit 1; }
	@grep -q "^  fault: " $(CHECK_DIR)/fifo_restart_mutant.log && \
	    ! grep "^  fault: " $(CHECK_DIR)/fifo_restart_mutant.log | grep -v -q "past the handshake bound" || \
	    { echo "the mutant fails on a check other than the handshake bound"; exit 1; }

# ------------------------------------------------------------------------------
# SRAM chip enables in scan shift
# ------------------------------------------------------------------------------

# Each kind of SRAM wrapper with its own macro model: with scan_en high every
# chip enable stays low and a stored word survives 64 cycles of accesses.
# The bad case ties the bank wrapper's chip enable high. Release 5.0's bank
# wrapper is the 256x256 one, with a test top of its own.
SHIFT_SRAM_BANK     = $(if $(filter wm,$(FLOW_VARIANT)),bcc_sram_256x256,bcc_sram_256x64)
SHIFT_SRAM_TOP      = $(if $(filter wm,$(FLOW_VARIANT)),bcc_sram_shift_wide,bcc_sram_shift)
SHIFT_SRAM_FILES    = $(RTL_DIR)/bcc_clock_gate.sv tests/reset_xcheck/icg_model.sv \
                      $(wildcard $(BENCH_ROOT)/tb/macros/*.sv) $(wildcard $(BENCH_ROOT)/macros/*.sv) \
                      tests/sram_shift/$(SHIFT_SRAM_TOP).sv
SHIFT_SRAM_WRAPPERS = bcc_sram_256x32.sv $(SHIFT_SRAM_BANK).sv bcc_sram_256x128.sv
SHIFT_SRAM_BAD_CASE = tests/cases/sram_shift_enable

# $(1) wrapper folder, $(2) run name
sram_shift = mkdir -p $(CHECK_DIR); \
    printf '%s\n' $(addprefix $(1)/,$(SHIFT_SRAM_WRAPPERS)) $(SHIFT_SRAM_FILES) > $(CHECK_DIR)/$(2).f; \
    $(call four_state_sim,$(CHECK_DIR)/$(2).f,$(SHIFT_SRAM_TOP)) > $(CHECK_DIR)/$(2).log 2>&1; \
    grep -o "CHECK sram-shift .*" $(CHECK_DIR)/$(2).log || echo "CHECK sram-shift FAIL no result in $(CHECK_DIR)/$(2).log"

.PHONY: sram-shift sram-shift-bad
sram-shift: $(SHIFT_SRAM_FILES)
	@$(call sram_shift,$(RTL_DIR),sram_shift)
	@grep -q "CHECK sram-shift PASS" $(CHECK_DIR)/sram_shift.log

sram-shift-bad: $(SHIFT_SRAM_FILES) $(SHIFT_SRAM_BAD_CASE)/generate.py
	@rm -rf $(CHECK_DIR)/cases/sram_shift && mkdir -p $(CHECK_DIR)/cases/sram_shift
	@cp $(addprefix $(RTL_DIR)/,$(SHIFT_SRAM_WRAPPERS)) $(CHECK_DIR)/cases/sram_shift/
	@python3 $(SHIFT_SRAM_BAD_CASE)/generate.py $(RTL_DIR) $(CHECK_DIR)/cases/sram_shift $(SHIFT_SRAM_BANK).sv
	@$(call sram_shift,$(CHECK_DIR)/cases/sram_shift,sram_shift_bad)
	@grep -q -F "$$(cat $(SHIFT_SRAM_BAD_CASE)/expected.txt)" $(CHECK_DIR)/sram_shift_bad.log

# ==============================================================================
# SRAM clocks
# ==============================================================================

# Release 2.0 clocks each SRAM macro only in cycles that access it. The
# workload runs with a counter on each macro's clock and chip enable pins.
# Every edge must fall in a cycle whose chip enable is high, and every such
# cycle must have its edge.
# The testbench runs of the simulated checks take the testbench's own core
# period of 941.176 ps, or BENCH_PERIOD_NS, which each run must then report
BENCH_PERIOD = $(if $(BENCH_PERIOD_NS),+period_ns=$(BENCH_PERIOD_NS))

# $(1) log, $(2) check name
period_check = $(if $(BENCH_PERIOD_NS),grep -q "core period $(BENCH_PERIOD_NS) ns" $(1) \
    || { echo "$(2) FAIL $(1) was not run at a core period of $(BENCH_PERIOD_NS) ns"; exit 1; };)

SRAM_CLOCK_DIR      = $(CHECK_DIR)/sram_clock
SRAM_CLOCK_SOURCE   = $(CHECK_SOURCE)
SRAM_CLOCK_NETLIST ?= $(BUILD_DIR)/layout/results/asap7/bcc/lp/6_final.v
SRAM_CLOCK_COUNT    = tests/sram_clock/bcc_sram_clock_pkg.sv tests/sram_clock/bcc_sram_clock_count.sv
SRAM_CLOCK_BENCH    = $(foreach dir,model macros tb/macros tb,$(sort $(wildcard $(SRAM_CLOCK_SOURCE)/$(dir)/*.sv)))
SRAM_CLOCK_WALL    ?= 900

# Release 5.0's seven macros have their own list of counters
SRAM_CLOCK_TOP      = $(if $(filter wm,$(FLOW_VARIANT)),bcc_sram_clock_wide,bcc_sram_clock)

.PHONY: sram-clock sram-clock-netlist sram-clock-bad

# $(1) RTL folder
sram_clock_rtl = $(wildcard $(1)/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard $(1)/*.sv))

# $(1) design files, $(2) check top, $(3) run name, $(4) simulation macro
sram_clock = mkdir -p $(SRAM_CLOCK_DIR); \
    printf '%s\n' $(1) $(SRAM_CLOCK_BENCH) $(SRAM_CLOCK_COUNT) > $(SRAM_CLOCK_DIR)/$(3).f; \
    timeout $(SRAM_CLOCK_WALL) $(call $(4),$(SRAM_CLOCK_DIR)/$(3).f,bcc_tb $(2),+test=workload $(BENCH_PERIOD)) \
        > $(SRAM_CLOCK_DIR)/$(3).log 2>&1; status=$$?; \
    if ! grep -q "^BENCH PASS" $(SRAM_CLOCK_DIR)/$(3).log; then \
        tail -5 $(SRAM_CLOCK_DIR)/$(3).log; echo "CHECK sram-clock FAIL the workload fails, see $(SRAM_CLOCK_DIR)/$(3).log"; exit 1; fi; \
    $(call period_check,$(SRAM_CLOCK_DIR)/$(3).log,CHECK sram-clock) \
    grep "^SRAM CLOCK" $(SRAM_CLOCK_DIR)/$(3).log; \
    grep -q "^CHECK sram-clock PASS" $(SRAM_CLOCK_DIR)/$(3).log || status=1; \
    grep -o "CHECK sram-clock .*" $(SRAM_CLOCK_DIR)/$(3).log \
        || echo "CHECK sram-clock FAIL no result in $(SRAM_CLOCK_DIR)/$(3).log"; \
    exit $$status

# ------------------------------------------------------------------------------
# RTL and netlist
# ------------------------------------------------------------------------------

sram-clock: $(SRAM_CLOCK_SOURCE)/applied $(SRAM_CLOCK_COUNT) tests/sram_clock/$(SRAM_CLOCK_TOP).sv
	@$(call sram_clock,$(call sram_clock_rtl,$(SRAM_CLOCK_SOURCE)/rtl) tests/reset_xcheck/icg_model.sv \
	    tests/sram_clock/$(SRAM_CLOCK_TOP).sv,$(SRAM_CLOCK_TOP),sram_clock_rtl,bench_sim)

# The routed netlist is flat, with the macros under escaped names, and the
# synthesized one keeps the RTL hierarchy. The netlist is looked for, never
# built, so that the check does not start the flow.
sram-clock-netlist: $(SRAM_CLOCK_SOURCE)/applied $(SRAM_CLOCK_COUNT) $(CELL_MAP) \
                    tests/sram_clock/$(SRAM_CLOCK_TOP).sv tests/sram_clock/$(SRAM_CLOCK_TOP)_flat.sv
	@test -s $(SRAM_CLOCK_NETLIST) || { echo "CHECK sram-clock FAIL $(SRAM_CLOCK_NETLIST) is missing"; exit 1; }
	@echo "netlist $(SRAM_CLOCK_NETLIST)"
	@top=$(SRAM_CLOCK_TOP); \
	if grep -q -F '\u_measure/u_bank_0/u_ram ' $(SRAM_CLOCK_NETLIST); then top=$(SRAM_CLOCK_TOP)_flat; fi; \
	$(call sram_clock,$(CELL_MODELS) $(CELL_MAP) $(SRAM_CLOCK_NETLIST) \
	    tests/sram_clock/$$top.sv,$$top,sram_clock_netlist,bench_netlist_sim)

# ------------------------------------------------------------------------------
# Bad case
# ------------------------------------------------------------------------------

# The check must reject RTL in which the gate of one bank is held open while
# its chip enable is unchanged. Release 5.0 has banks 0 and 1 alone, and a
# table read enables one of them.
SRAM_GATE_BAD_CASE = tests/cases/sram_gate_open
SRAM_GATE_OPEN     = $(if $(filter wm,$(FLOW_VARIANT)),u_measure/u_bank_1,u_measure/u_bank_5)
SRAM_GATE_EXPECTED = $(SRAM_GATE_BAD_CASE)/expected$(if $(filter wm,$(FLOW_VARIANT)),_wide).txt
SRAM_GATE_BAD_RTL  = $(SRAM_CLOCK_DIR)/cases/rtl_gate_open

sram-clock-bad: $(SRAM_CLOCK_SOURCE)/applied $(SRAM_CLOCK_COUNT) tests/sram_clock/$(SRAM_CLOCK_TOP).sv
	@python3 $(SRAM_GATE_BAD_CASE)/generate.py $(SRAM_CLOCK_SOURCE)/rtl $(SRAM_GATE_BAD_RTL) $(SRAM_GATE_OPEN)
	@if ($(call sram_clock,$(SRAM_GATE_BAD_RTL)/*.sv tests/reset_xcheck/icg_model.sv \
	        tests/sram_clock/$(SRAM_CLOCK_TOP).sv,$(SRAM_CLOCK_TOP),sram_clock_bad,bench_sim)); then \
	    echo "SRAM clock check passed RTL with the gate of $(SRAM_GATE_OPEN) held open"; exit 1; fi
	@grep -q -x -E "$$(cat $(SRAM_GATE_EXPECTED))" $(SRAM_CLOCK_DIR)/sram_clock_bad.log

# The check must also reject RTL whose codebook 2 gate has its test enable
# stuck at 1, a mutant that the testbench lets through, since the gate only
# saves power
SRAM_MUTANT_CASE = tests/cases/sram_gate_test_enable

.PHONY: sram-clock-mutant
sram-clock-mutant: $(SRAM_CLOCK_SOURCE)/applied $(SRAM_CLOCK_COUNT) tests/sram_clock/$(SRAM_CLOCK_TOP).sv
	@if ($(call sram_clock,$(call sram_clock_rtl,$(SRAM_CLOCK_SOURCE)/rtl) tests/reset_xcheck/icg_model.sv \
	        tests/sram_clock/$(SRAM_CLOCK_TOP).sv $(SRAM_MUTANT_CASE)/bcc_gate_test_enable.sv,\
	        $(SRAM_CLOCK_TOP) bcc_gate_test_enable,sram_clock_mutant,bench_sim)); then \
	    echo "SRAM clock check passed RTL with a gate's test enable stuck at 1"; exit 1; fi
	@grep -q -x -E "$$(cat $(SRAM_MUTANT_CASE)/expected.txt)" $(SRAM_CLOCK_DIR)/sram_clock_mutant.log

# ------------------------------------------------------------------------------
# Read data
# ------------------------------------------------------------------------------

# A gated macro's read data holds, or stays unknown, while its clock is
# stopped, so every reader must take it in the cycle after a read. Each bench
# test runs with the read check beside the testbench.
SRAM_READ_DIR      = $(CHECK_DIR)/sram_read
SRAM_READ_TOP      = $(if $(filter wm,$(FLOW_VARIANT)),bcc_sram_read_check_wide,bcc_sram_read_check)
SRAM_READ_CHECK    = tests/sram_gate/$(SRAM_READ_TOP).sv
SRAM_READ_RTL      = $(call sram_clock_rtl,$(SRAM_CLOCK_SOURCE)/rtl)
SRAM_READ_DESIGN   = eco/design_1_2.json
SRAM_READ_TESTS    = $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["bench"]["plusargs"])' \
                         $(SRAM_READ_DESIGN))
SRAM_READ_WALL    ?= 120

.PHONY: sram-read sram-read-bad

# $(1) RTL files, $(2) run name, $(3) plusargs
sram_read = mkdir -p $(SRAM_READ_DIR); \
    printf '%s\n' $(1) tests/reset_xcheck/icg_model.sv $(SRAM_CLOCK_BENCH) $(SRAM_READ_CHECK) \
        > $(SRAM_READ_DIR)/$(2).f; \
    timeout $(SRAM_READ_WALL) $(call bench_sim,$(SRAM_READ_DIR)/$(2).f,bcc_tb $(SRAM_READ_TOP),$(3) $(BENCH_PERIOD)) \
        > $(SRAM_READ_DIR)/$(2).log 2>&1

# Every test must pass the testbench and the check, and the simulator must
# exit cleanly
sram-read: $(SRAM_CLOCK_SOURCE)/applied $(SRAM_READ_CHECK) $(SRAM_READ_DESIGN)
	@test -n "$(SRAM_READ_TESTS)" || { echo "CHECK sram-read FAIL no bench tests in $(SRAM_READ_DESIGN)"; exit 1; }
	@status=0; tests=0; passed=0; \
	for plusarg in $(SRAM_READ_TESTS); do \
	    run=$${plusarg#+test=}; tests=$$((tests + 1)); \
	    $(call sram_read,$(SRAM_READ_RTL),$$run,$$plusarg); exit_code=$$?; \
	    $(call period_check,$(SRAM_READ_DIR)/$$run.log,CHECK sram-read) \
	    bench=$$(grep -o -m 1 "^BENCH [A-Z]*" $(SRAM_READ_DIR)/$$run.log || echo "BENCH none"); \
	    verdict=$$(grep -o -m 1 "CHECK sram-read .*" $(SRAM_READ_DIR)/$$run.log \
	        || echo "CHECK sram-read FAIL no result in $(SRAM_READ_DIR)/$$run.log"); \
	    printf '%-12s %-11s exit %-3s %s\n' "$$run" "$$bench" "$$exit_code" "$$verdict"; \
	    case "$$exit_code $$bench $$verdict" in \
	        "0 BENCH PASS CHECK sram-read PASS"*) passed=$$((passed + 1)) ;; \
	        *) status=1 ;; \
	    esac; \
	done; \
	echo "SRAM READ $$passed of $$tests bench tests pass with the read check"; \
	exit $$status

# The check must reject RTL whose schedule read comes one cycle late, at the
# edge that loads symbol_word
SRAM_READ_BAD_CASE = tests/cases/sram_read_late
SRAM_READ_BAD_RTL  = $(SRAM_READ_DIR)/cases/rtl_read_late
SRAM_READ_BAD_TEST = +test=schedule

sram-read-bad: $(SRAM_CLOCK_SOURCE)/applied $(SRAM_READ_CHECK) $(SRAM_READ_BAD_CASE)/generate.py
	@python3 $(SRAM_READ_BAD_CASE)/generate.py $(SRAM_CLOCK_SOURCE)/rtl $(SRAM_READ_BAD_RTL)
	@$(call sram_read,$(SRAM_READ_BAD_RTL)/*.sv,sram_read_bad,$(SRAM_READ_BAD_TEST)); \
	grep -E "^BENCH (PASS|FAIL)" $(SRAM_READ_DIR)/sram_read_bad.log; \
	grep -o "CHECK sram-read .*" $(SRAM_READ_DIR)/sram_read_bad.log \
	    || { echo "CHECK sram-read FAIL no result in $(SRAM_READ_DIR)/sram_read_bad.log"; exit 1; }
	@if grep -q "CHECK sram-read PASS" $(SRAM_READ_DIR)/sram_read_bad.log; then \
	    echo "SRAM read check passed RTL whose schedule read is one cycle late"; exit 1; fi
	@grep -q -x -E "$$(cat $(SRAM_READ_BAD_CASE)/expected.txt)" $(SRAM_READ_DIR)/sram_read_bad.log

# Release 5.0's check also requires a table read to enable the one bank that
# holds its word, and must reject RTL whose table read enables both banks,
# which the testbench lets through
SRAM_BANK_BAD_CASE = tests/cases/sram_read_both_banks
SRAM_BANK_BAD_RTL  = $(SRAM_READ_DIR)/cases/rtl_both_banks
SRAM_BANK_BAD_TEST = +test=tables

.PHONY: sram-read-bank-bad
sram-read-bank-bad: $(SRAM_CLOCK_SOURCE)/applied $(SRAM_READ_CHECK) $(SRAM_BANK_BAD_CASE)/generate.py
	@python3 $(SRAM_BANK_BAD_CASE)/generate.py $(SRAM_CLOCK_SOURCE)/rtl $(SRAM_BANK_BAD_RTL)
	@$(call sram_read,$(SRAM_BANK_BAD_RTL)/*.sv,sram_read_bank_bad,$(SRAM_BANK_BAD_TEST)); \
	grep -E "^BENCH (PASS|FAIL)" $(SRAM_READ_DIR)/sram_read_bank_bad.log; \
	grep -o "CHECK sram-read .*" $(SRAM_READ_DIR)/sram_read_bank_bad.log \
	    || { echo "CHECK sram-read FAIL no result in $(SRAM_READ_DIR)/sram_read_bank_bad.log"; exit 1; }
	@if grep -q "CHECK sram-read PASS" $(SRAM_READ_DIR)/sram_read_bank_bad.log; then \
	    echo "SRAM read check passed RTL whose table read enables both banks"; exit 1; fi
	@grep -q -x -E "$$(cat $(SRAM_BANK_BAD_CASE)/expected.txt)" $(SRAM_READ_DIR)/sram_read_bank_bad.log

# ------------------------------------------------------------------------------
# Reads of release 5.0's wide banks
# ------------------------------------------------------------------------------

# The measurement unit alone, its banks loaded with a distinct word in every
# place: every table read, with a word other than the last read's, enables
# only the bank that holds its word and returns that word, and a search read
# enables both and returns the whole entry
BANK_READ_FILES    = $(RTL_DIR)/bcc_clock_gate.sv $(RTL_DIR)/bcc_sram_256x256.sv tests/reset_xcheck/icg_model.sv \
                     $(wildcard $(BENCH_ROOT)/macros/*.sv) tests/bank_read/bcc_bank_read.sv
BANK_READ_BAD_CASE = tests/cases/bank_word_late
BANK_READ_BAD_RTL  = $(CHECK_DIR)/cases/rtl_bank_word_late

# $(1) measurement unit, $(2) run name
bank_read = mkdir -p $(CHECK_DIR); printf '%s\n' $(1) $(BANK_READ_FILES) > $(CHECK_DIR)/$(2).f; \
    $(call four_state_sim,$(CHECK_DIR)/$(2).f,bcc_bank_read) > $(CHECK_DIR)/$(2).log 2>&1; \
    grep "^BANK READ" $(CHECK_DIR)/$(2).log; \
    grep -o "CHECK bank-read .*" $(CHECK_DIR)/$(2).log || echo "CHECK bank-read FAIL no result in $(CHECK_DIR)/$(2).log"

.PHONY: bank-read bank-read-bad
bank-read: $(RTL_DIR)/bcc_measure.sv $(BANK_READ_FILES)
	@$(call bank_read,$(RTL_DIR)/bcc_measure.sv,bank_read)
	@grep -q "CHECK bank-read PASS" $(CHECK_DIR)/bank_read.log

# The check must reject RTL whose word select loads in every cycle but the
# grant, mutant 115 of release 5.0's testbench run, which the testbench lets
# through because the table access holds its word for the whole access
bank-read-bad: $(RTL_DIR)/bcc_measure.sv $(BANK_READ_FILES) $(BANK_READ_BAD_CASE)/generate.py
	@python3 $(BANK_READ_BAD_CASE)/generate.py $(RTL_DIR) $(BANK_READ_BAD_RTL)
	@$(call bank_read,$(BANK_READ_BAD_RTL)/bcc_measure.sv,bank_read_bad)
	@if grep -q "CHECK bank-read PASS" $(CHECK_DIR)/bank_read_bad.log; then \
	    echo "bank read check passed RTL whose word select loads off the grant"; exit 1; fi
	@grep -q -x -E "$$(cat $(BANK_READ_BAD_CASE)/expected.txt)" $(CHECK_DIR)/bank_read_bad.log

# ==============================================================================
# Power at placement
# ==============================================================================

# A power change is judged on its placed or globally routed layout before
# the whole flow runs. The stage's own netlist runs the workload in the
# simulator, and the layout tool reads the stage at the typical corner with
# estimated parasitics: make stage-power POWER_STAGE=5_1_grt.odb. Release
# 2.0 needs the settings of LP_CHECK_VARS on the command line.
POWER_STAGE     ?= 3_place.odb
STAGE_NAME       = $(basename $(POWER_STAGE))
STAGE_POWER_DIR  = $(CHECK_DIR)/stage_power/$(FLOW_VARIANT)
STAGE_WORK       = $(STAGE_POWER_DIR)/$(STAGE_NAME)
STAGE_RESULT     = $(STAGE_POWER_DIR)/stage_power_$(STAGE_NAME).txt
STAGE_RTL_LOG    = $(STAGE_POWER_DIR)/rtl_workload.log
STAGE_CELL_MAP   = $(CHECK_DIR)/stage_power/cell_map.v

# Sign-off adds this to the Liberty power of each SRAM macro (mW)
SRAM_ADDED_MW    = 3.0

# The window module dumps the whole workload when its load window opens at
# zero and outlasts the run (ns)
WORKLOAD_DUMP_NS = 1000000

# Spelled relative, the stage matches no rule of the flow, so a stale flow
# is never started from here
STAGE_RESULTS    = $(BUILD_DIR)/layout/results/asap7/bcc/$(FLOW_VARIANT)
STAGE_INPUTS     = $(STAGE_RESULTS)/$(POWER_STAGE) $(if $(filter 6_%,$(POWER_STAGE)),$(STAGE_RESULTS)/6_final.spef)

# The final stage holds filler and decap cells, which have no model, so it
# runs the flow's own netlist as the idle-power check does
STAGE_WRITTEN    = $(STAGE_WORK)/netlist.v
STAGE_NETLIST    = $(if $(filter 6_final.odb,$(POWER_STAGE)),$(STAGE_RESULTS)/6_final.v,$(STAGE_WRITTEN))

.PHONY: stage-power

$(STAGE_RESULTS)/%.odb:
	@echo "STAGE POWER FAIL $@ is missing"; exit 1

# ------------------------------------------------------------------------------
# Windows from the workload on the RTL
# ------------------------------------------------------------------------------

# Release 2.0's netlist runs its own bench, and its windows come from its
# own RTL
stage_sources = if [ $(FLOW_VARIANT) = lp ] && [ "$(RTL_DIR) $(BENCH_ROOT)" != "$(LP_SOURCE)/rtl $(LP_SOURCE)" ]; then \
    echo "STAGE POWER FAIL the lp variant needs $(LP_CHECK_VARS)"; exit 1; fi; \
    if [ $(FLOW_VARIANT) = hs ] && [ "$(RTL_DIR) $(BENCH_ROOT)" != "$(HS_SOURCE)/rtl $(HS_SOURCE)" ]; then \
    echo "STAGE POWER FAIL the hs variant needs $(HS_CHECK_VARS)"; exit 1; fi; \
    if [ $(FLOW_VARIANT) = ar ] && [ "$(RTL_DIR) $(BENCH_ROOT)" != "$(AR_SOURCE)/rtl $(AR_SOURCE)" ]; then \
    echo "STAGE POWER FAIL the ar variant needs $(AR_CHECK_VARS)"; exit 1; fi

$(STAGE_RTL_LOG): $(RTL_FILES) $(BENCH_FILES)
	@$(stage_sources)
	@mkdir -p $(STAGE_POWER_DIR)
	@printf '%s\n' $(RTL_FILES) tests/reset_xcheck/icg_model.sv $(BENCH_FILES) > $(STAGE_POWER_DIR)/rtl_workload.f
	@$(call bench_sim,$(STAGE_POWER_DIR)/rtl_workload.f,bcc_tb,+test=workload) > $@.run 2>&1; \
	grep -q "^BENCH PASS" $@.run || { tail -5 $@.run; echo "STAGE POWER FAIL workload fails on the RTL"; exit 1; }
	@mv $@.run $@

# ------------------------------------------------------------------------------
# Netlist of the stage and its activity
# ------------------------------------------------------------------------------

# A map of its own, so that the idle-power check is not made stale
$(STAGE_CELL_MAP): tests/idle_power/cell_map.py $(CELL_MODELS)
	@python3 $< $(CELL_MODEL_DIR) $@

$(STAGE_WRITTEN): $(STAGE_RESULTS)/$(POWER_STAGE) flow/write_netlist.tcl
	@mkdir -p $(STAGE_WORK)
	@$(LAYOUT) run RUN_SCRIPT=$(abspath flow/write_netlist.tcl) RUN_LOG_NAME_STEM=stage_netlist_$(STAGE_NAME) \
	    NETLIST_ODB=$(POWER_STAGE) NETLIST_OUT=$(abspath $@).run > /dev/null \
	    || { echo "STAGE POWER FAIL no netlist from $(POWER_STAGE)"; exit 1; }
	@mv $@.run $@

# $(1) run name, $(2) dump, $(3) window plusargs
stage_sim = $(stage_sources); mkdir -p $(STAGE_WORK); \
    printf '%s\n' $(CELL_MODELS) $(STAGE_CELL_MAP) $(STAGE_NETLIST) $(BENCH_FILES) $(POWER_WINDOW) > $(STAGE_WORK)/$(1).f; \
    timeout $(POWER_SIM_WALL) $(call bench_netlist_sim,$(STAGE_WORK)/$(1).f,bcc_tb bcc_power_window,\
        +test=workload +power_vcd=$(2) $(3)) > $(STAGE_WORK)/$(1).log 2>&1; \
    grep -q "^BENCH PASS" $(STAGE_WORK)/$(1).log || { tail -5 $(STAGE_WORK)/$(1).log; \
        echo "STAGE POWER FAIL workload fails on the $(STAGE_NAME) netlist, see $(STAGE_WORK)/$(1).log"; exit 1; }

$(STAGE_WORK)/windows.txt: $(STAGE_RTL_LOG) $(STAGE_NETLIST) $(STAGE_CELL_MAP) $(BENCH_FILES) $(POWER_WINDOW) \
                           scripts/vcd_windows.py
	@windows=$$($(call window_args,$<)) || { echo "STAGE POWER FAIL no window figures in $<"; exit 1; }; \
	$(call stage_sim,windows,$(STAGE_WORK)/dump.vcd,$$windows)
	@grep -E "^FIGURE (idle|load)_" $< > $(STAGE_WORK)/rtl_windows.txt
	@grep -E "^FIGURE (idle|load)_" $(STAGE_WORK)/windows.log > $(STAGE_WORK)/netlist_windows.txt
	@cmp -s $(STAGE_WORK)/rtl_windows.txt $(STAGE_WORK)/netlist_windows.txt \
	    || { echo "STAGE POWER FAIL the $(STAGE_NAME) netlist moves the windows"; exit 1; }
	@python3 scripts/vcd_windows.py $(STAGE_WORK)/dump.vcd $(STAGE_WORK)/load.vcd $(STAGE_WORK)/idle.vcd > $@.run \
	    || { rm -f $@.run; echo "STAGE POWER FAIL no windows in $(STAGE_WORK)/dump.vcd"; exit 1; }
	@rm -f $(STAGE_WORK)/dump.vcd
	@mv $@.run $@

# ------------------------------------------------------------------------------
# Power of each dump, and the result
# ------------------------------------------------------------------------------

# $(1) activity, $(2) report, $(3) log name
stage_power = $(LAYOUT) run RUN_SCRIPT=$(abspath flow/stage_power.tcl) RUN_LOG_NAME_STEM=$(3) \
    STAGE_ODB=$(POWER_STAGE) STAGE_SDC=$(abspath $(SDC_FUNC)) STAGE_VCD=$(abspath $(1)) \
    STAGE_PART=$(abspath $(2)) > /dev/null \
    || { rm -f $(2); echo "STAGE POWER FAIL no power for $(1), see $(LOGS)/$(3).log"; exit 1; }

# The whole dump takes about 2 GB, so it is removed once its power is read
$(STAGE_WORK)/workload.part: $(STAGE_NETLIST) $(STAGE_CELL_MAP) $(BENCH_FILES) $(POWER_WINDOW) $(STAGE_INPUTS) \
                             flow/stage_power.tcl
	@rm -f $@ $(STAGE_WORK)/workload.txt
	@$(call stage_sim,workload,$(STAGE_WORK)/workload.vcd,+power_load_ns=0 +power_idle_ns=$(WORKLOAD_DUMP_NS) \
	    +power_length_ns=$(WORKLOAD_DUMP_NS))
	@python3 scripts/stage_power.py span $(STAGE_WORK)/workload.vcd > $(STAGE_WORK)/workload.txt.run \
	    || { cat $(STAGE_WORK)/workload.txt.run; exit 1; }
	@$(call stage_power,$(STAGE_WORK)/workload.vcd,$@,stage_power_$(STAGE_NAME)_workload)
	@mv $(STAGE_WORK)/workload.txt.run $(STAGE_WORK)/workload.txt
	@rm -f $(STAGE_WORK)/workload.vcd

$(STAGE_WORK)/load.part $(STAGE_WORK)/idle.part: $(STAGE_WORK)/%.part: $(STAGE_WORK)/windows.txt $(STAGE_INPUTS) \
                                                 flow/stage_power.tcl
	@rm -f $@
	@$(call stage_power,$(STAGE_WORK)/$*.vcd,$@,stage_power_$(STAGE_NAME)_$*)

stage-power: $(STAGE_WORK)/workload.part $(STAGE_WORK)/load.part $(STAGE_WORK)/idle.part scripts/stage_power.py
	@$(stage_sources)
	@rm -f $(STAGE_RESULT)
	@python3 scripts/stage_power.py summary $(STAGE_WORK)/workload.txt $(STAGE_WORK)/windows.txt $(filter %.part,$^) \
	    $(STAGE_RESULT) --sram-mw $(SRAM_ADDED_MW) --variant $(FLOW_VARIANT) \
	    --netlist $(STAGE_NETLIST) --rtl $(RTL_DIR) --rtl-log $(STAGE_RTL_LOG) --bench $(BENCH_ROOT)

# ==============================================================================
# Combiner stages
# ==============================================================================

# Release 2.0 clocks each register stage of the complex multipliers through a
# gate of its own: the sample operands on take, the weight operands on issue,
# the half products on tag_valid[0] and the products on tag_valid[1]. Each
# test runs with the stage check beside the testbench. A stage clocked at an
# edge without its enable fails, and so does one left unclocked at an edge
# with it, because a gate held open changes no register value.
COMB_STAGE_DIR    = $(CHECK_DIR)/comb_stage
COMB_STAGE_CHECK  = tests/comb_gate/bcc_comb_stage_check.sv
COMB_STAGE_RTL    = $(wildcard $(CHECK_SOURCE)/rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard $(CHECK_SOURCE)/rtl/*.sv))
COMB_STAGE_BENCH  = $(foreach dir,model macros tb/macros tb,$(sort $(wildcard $(CHECK_SOURCE)/$(dir)/*.sv)))
COMB_STAGE_DUTY   = workload
COMB_STAGE_WALL  ?= 120

# The saturation and schedule tests carry no data symbol, so the combiner
# never runs in them and the check would fail for want of a single edge
COMB_STAGE_TESTS  = $(addprefix +test=,workload tables reset_core reset_cfg reset_adc collisions boundaries \
                      waiting search leakage)

.PHONY: comb-stage comb-stage-bad

# $(1) RTL files, $(2) run name, $(3) plusargs
comb_stage = mkdir -p $(COMB_STAGE_DIR); \
    printf '%s\n' $(1) tests/reset_xcheck/icg_model.sv $(COMB_STAGE_BENCH) $(COMB_STAGE_CHECK) \
        > $(COMB_STAGE_DIR)/$(2).f; \
    timeout $(COMB_STAGE_WALL) $(call bench_sim,$(COMB_STAGE_DIR)/$(2).f,bcc_tb bcc_comb_stage_check,$(3) $(BENCH_PERIOD)) \
        > $(COMB_STAGE_DIR)/$(2).log 2>&1

# Every test must pass the testbench and the check, and the simulator must
# exit cleanly
comb-stage: $(CHECK_STAMP) $(COMB_STAGE_CHECK)
	@status=0; tests=0; passed=0; \
	for plusarg in $(COMB_STAGE_TESTS); do \
	    run=$${plusarg#+test=}; tests=$$((tests + 1)); \
	    $(call comb_stage,$(COMB_STAGE_RTL),$$run,$$plusarg); exit_code=$$?; \
	    $(call period_check,$(COMB_STAGE_DIR)/$$run.log,CHECK comb-stage) \
	    bench=$$(grep -o -m 1 "^BENCH [A-Z]*" $(COMB_STAGE_DIR)/$$run.log || echo "BENCH none"); \
	    verdict=$$(grep -o -m 1 "CHECK comb-stage .*" $(COMB_STAGE_DIR)/$$run.log \
	        || echo "CHECK comb-stage FAIL no result in $(COMB_STAGE_DIR)/$$run.log"); \
	    printf '%-12s %-11s exit %-3s %s\n' "$$run" "$$bench" "$$exit_code" "$$verdict"; \
	    if [ $$run = $(COMB_STAGE_DUTY) ]; then grep "^COMB STAGE [a-z0-9]" $(COMB_STAGE_DIR)/$$run.log | sed 's/^/    /'; fi; \
	    case "$$exit_code $$bench $$verdict" in \
	        "0 BENCH PASS CHECK comb-stage PASS"*) passed=$$((passed + 1)) ;; \
	        *) status=1 ;; \
	    esac; \
	done; \
	echo "COMB STAGE $$passed of $$tests bench tests pass with the stage check"; \
	exit $$status

# The check must reject RTL in which the half products' gate is held open.
# The register values stay right, so the testbench still passes.
COMB_STAGE_BAD_CASE = tests/cases/comb_gate_open
COMB_STAGE_BAD_RTL  = $(COMB_STAGE_DIR)/cases/rtl_gate_open
COMB_STAGE_BAD_TEST = +test=workload

comb-stage-bad: $(CHECK_STAMP) $(COMB_STAGE_CHECK) $(COMB_STAGE_BAD_CASE)/generate.py
	@python3 $(COMB_STAGE_BAD_CASE)/generate.py $(CHECK_SOURCE)/rtl $(COMB_STAGE_BAD_RTL)
	@$(call comb_stage,$(COMB_STAGE_BAD_RTL)/*.sv,comb_stage_bad,$(COMB_STAGE_BAD_TEST)); \
	grep -E "^BENCH (PASS|FAIL)" $(COMB_STAGE_DIR)/comb_stage_bad.log; \
	grep -o "CHECK comb-stage .*" $(COMB_STAGE_DIR)/comb_stage_bad.log \
	    || { echo "CHECK comb-stage FAIL no result in $(COMB_STAGE_DIR)/comb_stage_bad.log"; exit 1; }
	@if grep -q "CHECK comb-stage PASS" $(COMB_STAGE_DIR)/comb_stage_bad.log; then \
	    echo "combiner stage check passed RTL with the half products' gate held open"; exit 1; fi
	@grep -q -x -E "$$(cat $(COMB_STAGE_BAD_CASE)/expected.txt)" $(COMB_STAGE_DIR)/comb_stage_bad.log

# ==============================================================================
# Regression of the testbench's plan
# ==============================================================================

# The testbench plans its strobes and vectors from both clocks, so its plan
# must hold at every ratio of the two (Design Review, rows 38, 40 and 41,
# corrected by eco/testbench_3_0.patch, which tb/ holds). These targets run
# the testbench of every release, from each release's own sources, at its
# core period, and release 3.0's at both grades' periods over 21 adc phases
# and at other periods over 8.
TB_PLAN_DIR      = build/tb_plan
TB_PLAN_RELEASES = 1.0 1.1 1.2 2.0 3.0 4.0 5.0
TB_PLAN_STAMPS   = $(ECO_STAMP) $(METAL_STAMP) $(LP_STAMP) $(HS_STAMP) $(AR_STAMP) $(WM_STAMP)

# Sets source to the folder that holds release $(1)'s rtl, model and tb
tb_plan_source = case $(1) in (1.0) source=.;; (1.1) source=$(ECO_SOURCE);; (1.2) source=$(METAL_SOURCE);; \
    (2.0) source=$(LP_SOURCE);; (3.0) source=$(HS_SOURCE);; (4.0) source=$(AR_SOURCE);; (5.0) source=$(WM_SOURCE);; \
    (*) source=$(TB_PLAN_DIR)/$(1);; esac

.PHONY: testbench-plan testbench-plan-bad

# Seeds whose adc phases lie 100 ps apart, periods between and beyond the
# grades, and eight of those seeds at each of them
TB_PLAN_SEEDS        ?= 3338 379 800 1469 2503 1690 572 1 678 1452 2384 634 829 2540 2598 3474 131 417 940 186 1645
TB_PLAN_PERIODS      ?= 0.85 0.9 1.0
TB_PLAN_PERIOD_SEEDS ?= 1 3338 800 2503 1452 634 2598 417
TB_PLAN_TESTS         = $(patsubst +test=%,%,$(shell python3 -c 'import json, sys; \
                            print(*json.load(open(sys.argv[1]))["bench"]["plusargs"])' eco/design_3_0.json))
TB_PLAN_WALL         ?= 120

# $(1) release, $(2) run name, $(3) plusargs
tb_plan_run = mkdir -p $(TB_PLAN_DIR)/runs; $(call tb_plan_source,$(1)); \
    { ls $$source/rtl/*.sv; echo tests/reset_xcheck/icg_model.sv; \
      ls $$source/model/*.sv $$source/tb/macros/*.sv $$source/tb/*.sv; \
      if [ -d $$source/macros ]; then ls $$source/macros/*.sv; fi; } \
        > $(TB_PLAN_DIR)/runs/$(2).f; \
    timeout $(TB_PLAN_WALL) $(call bench_sim,$(TB_PLAN_DIR)/runs/$(2).f,bcc_tb,$(3)) \
        > $(TB_PLAN_DIR)/runs/$(2).log 2>&1

# One line a run; a run passes on BENCH PASS as its last line and exit 0
tb_plan_case = $(call tb_plan_run,$(1),$(2),$(3)); exit_code=$$?; runs=$$((runs + 1)); \
    last=$$(tail -n 1 $(TB_PLAN_DIR)/runs/$(2).log); \
    phase=$$(grep -o -m 1 "adc phase [0-9.]*" $(TB_PLAN_DIR)/runs/$(2).log || echo "adc phase none"); \
    printf '%-4s %-40s %-16s exit %-3s %s\n' "$(1)" "$(2)" "$$phase" "$$exit_code" "$$last"; \
    if [ "$$exit_code $$last" = "0 BENCH PASS" ]; then passed=$$((passed + 1)); else status=1; fi

testbench-plan: $(TB_PLAN_STAMPS)
	@rm -rf $(TB_PLAN_DIR)/runs; status=0; runs=0; passed=0; \
	for release in $(TB_PLAN_RELEASES); do \
	    period=0.941176; if [ $$release = 3.0 ]; then period=0.813802; fi; \
	    for test in $(TB_PLAN_TESTS); do \
	        $(call tb_plan_case,$$release,$$release-$$test-$$period,+test=$$test +period_ns=$$period); \
	    done; \
	done; \
	for period in 0.813802 0.941176; do \
	    for test in $(TB_PLAN_TESTS); do for seed in $(TB_PLAN_SEEDS); do \
	        $(call tb_plan_case,3.0,3.0-$$test-$$period-seed$$seed,+test=$$test +seed=$$seed +period_ns=$$period); \
	    done; done; \
	done; \
	for period in $(TB_PLAN_PERIODS); do \
	    for test in $(TB_PLAN_TESTS); do for seed in $(TB_PLAN_PERIOD_SEEDS); do \
	        $(call tb_plan_case,3.0,3.0-$$test-$$period-seed$$seed,+test=$$test +seed=$$seed +period_ns=$$period); \
	    done; done; \
	done; \
	echo "TESTBENCH PLAN $$passed of $$runs runs pass"; \
	exit $$status

# The plan check must stop a run whose sweep strobe is planned one edge
# late, in a copy of release 3.0's sources
TB_PLAN_BAD_CASE = tests/cases/testbench_plan_late

testbench-plan-bad: $(HS_STAMP) $(TB_PLAN_BAD_CASE)/plan_late.patch
	@rm -rf $(TB_PLAN_DIR)/bad && mkdir -p $(TB_PLAN_DIR)/bad
	@cp -r $(HS_SOURCE)/rtl $(HS_SOURCE)/model $(HS_SOURCE)/tb $(TB_PLAN_DIR)/bad/
	@patch -s -p1 -d $(TB_PLAN_DIR)/bad < $(TB_PLAN_BAD_CASE)/plan_late.patch
	@for period in 0.813802 0.941176; do \
	    $(call tb_plan_run,bad,bad-boundaries-$$period,+test=boundaries +period_ns=$$period); \
	    grep -m 1 "^ERROR" $(TB_PLAN_DIR)/runs/bad-boundaries-$$period.log; \
	    grep -q -F "$$(cat $(TB_PLAN_BAD_CASE)/expected.txt)" $(TB_PLAN_DIR)/runs/bad-boundaries-$$period.log \
	        || { echo "the plan check did not stop the boundaries run at $$period ns"; exit 1; }; \
	done
