# -----------------------------------------------------------------------------
# top.mk : synthesis, floorplan and placement stages of the top
# -----------------------------------------------------------------------------

# =============================================================================
# Top settings
# =============================================================================

TOP_DIR      = $(BUILD)/top
TOP_THREADS ?= 4
TOP_DESIGN   = $(ROOT)/designs/lme_top.json
TOP_RTL      = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN) 2>/dev/null)
TOP_SDC      = $(ROOT)/constraints/lme_top_func.sdc
TOP_CONFIG   = $(ROOT)/flow/top/config.mk
TOP_HOOKS    = $(wildcard $(ROOT)/flow/top/*.tcl)
TOP_NETLIST  = $(TOP_DIR)/synth/lme_top.v
TOP_PLACED   = $(TOP_DIR)/place/lme_top.def

# The slice's abstract and timing views, written by the slice's flow after
# its placement. The top is timed with the slow view.
TOP_SLICE_LEF ?= $(BUILD)/slice/abstract/lme_slice.lef
TOP_SLICE_LIB ?= $(BUILD)/slice/abstract/lme_slice_slow.lib

TOP_LAYOUT  = $(LAYOUT_MAKE) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_DIR)/orfs \
              SYNTH_NETLIST_FILES=$(TOP_NETLIST) \
              TOP_SLICE_LEF=$(TOP_SLICE_LEF) TOP_SLICE_LIB=$(TOP_SLICE_LIB)
TOP_RESULTS = $(TOP_DIR)/orfs/results/asap7/lme_top/base
TOP_LEFS    = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TOP_SLICE_LEF)
TOP_SUB     = $(MAKE) --no-print-directory THREADS=$(TOP_THREADS)

# =============================================================================
# Top stages
# =============================================================================

.PHONY: synth-top floorplan-top place-top early-top check-top check-top-fails
.PHONY: do-synth-top do-floorplan-top do-place-top

synth-top:
	@$(STAGE) $(TOP_DIR)/synth "$(TOP_DESIGN) $(TOP_RTL) $(ROOT)/tools/synth.tcl $(TOP_SDC) $(TOP_SLICE_LIB)" \
	  "$(TOOL_VERSIONS)" $(TOP_SUB) do-synth-top

# The slice stays a black box, timed by its own view
do-synth-top:
	@test -n "$(TOP_RTL)" || { echo "no RTL files in $(TOP_DESIGN)"; exit 1; }
	SYNTH_TOP=lme_top \
	SYNTH_FILES="$(TOP_RTL)" \
	SYNTH_BLACKBOX=lme_slice \
	SYNTH_SDC=$(TOP_SDC) \
	SYNTH_LIBS=$(TOP_SLICE_LIB) \
	SYNTH_OUT=$(TOP_DIR)/synth \
	SYNTH_THREADS=$(THREADS) \
	$(SYNTH_RUN) > $(TOP_DIR)/synth/synth.log 2>&1 || { tail -20 $(TOP_DIR)/synth/synth.log; exit 1; }
	@grep -E 'FLOW-040' $(TOP_DIR)/synth/synth.log

floorplan-top: synth-top
	@$(STAGE) $(TOP_DIR)/floorplan "$(TOP_NETLIST) $(TOP_SDC) $(TOP_CONFIG) $(TOP_HOOKS) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB)" \
	  "$(TOOL_VERSIONS)" $(TOP_SUB) do-floorplan-top

do-floorplan-top:
	rm -rf $(TOP_DIR)/orfs
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_LAYOUT) do-1_synth do-floorplan

# Placement ends with the flow's timing repair and a second legalization
place-top: floorplan-top
	@$(STAGE) $(TOP_DIR)/place "$(TOP_DIR)/floorplan/inputs.sha256 $(TOP_CONFIG) $(TOP_HOOKS)" \
	  "$(TOOL_VERSIONS)" $(TOP_SUB) do-place-top

do-place-top:
	$(TOP_LAYOUT) do-place do-3_6_place_repair_timing
	cd $(TOP_RESULTS) && DB=$(TOP_RESULTS)/3_6_place_repair_timing.odb DEF=$(TOP_PLACED) \
	  LEFS="$(TOP_LEFS)" SLICE_LIB=$(TOP_SLICE_LIB) SDC=$(TOP_SDC) REPORTS=$(TOP_DIR)/place PLATFORM_DIR=$(KIT_DIR) \
	  KIT_LIBS="$(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_2*.lib*)" \
	  $(LAYOUT_RUN) $(ROOT)/flow/top/report.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(TOP_PLACED) PNG=$(TOP_DIR)/place/lme_top.png LEFS="$(TOP_LEFS)" \
	  $(OPENROAD) -no_init -no_splash -exit $(ROOT)/flow/image.tcl > $(TOP_DIR)/place/image.log 2>&1
	@cat $(TOP_DIR)/place/summary.txt

# =============================================================================
# Top checks and early sign-off
# =============================================================================

early-top: place-top
	$(SIGNOFF) run signoff/lme_top.toml -j $(TOP_THREADS) --early $(TOP_PLACED) --out $(BUILD)/signoff_early_top

check-top: place-top
	DEF=$(TOP_PLACED) LEFS="$(TOP_LEFS)" CONFIG=$(TOP_CONFIG) \
	  $(OPENROAD) -no_init -no_splash -exit $(ROOT)/flow/top/check.tcl

# A placement with a slice turned the wrong way, which the check must refuse
check-top-fails: place-top
	! DEF=$(TOP_PLACED) LEFS="$(TOP_LEFS)" CONFIG=$(TOP_CONFIG) \
	  EDIT=$(ROOT)/tests/cases/top_slice_turned.tcl \
	  $(OPENROAD) -no_init -no_splash -exit $(ROOT)/flow/top/check.tcl
