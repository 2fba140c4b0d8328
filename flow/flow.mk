# -----------------------------------------------------------------------------
# flow.mk : synthesis, floorplan and placement stages of each level
# -----------------------------------------------------------------------------

STAGE     = $(ROOT)/flow/stage.sh
OPENROAD ?= openroad
SIGNOFF  ?= signoff
KIT_DIR   = $(FLOW_HOME)/platforms/asap7
KIT_SS_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
              $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# =============================================================================
# Slice settings
# =============================================================================

SLICE_DIR     = $(BUILD)/slice
SLICE_DESIGN  = $(ROOT)/designs/lme_slice.json
SLICE_RTL     = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SLICE_DESIGN) 2>/dev/null)
SLICE_SDC     = $(ROOT)/constraints/lme_slice_func.sdc
SLICE_CONFIG  = $(ROOT)/flow/slice/config.mk
SLICE_HOOKS   = $(wildcard $(ROOT)/flow/slice/*.tcl)
SLICE_MACROS  = fakeram_256x128 fakeram7_256x32 fakeram_256x64 fakeram7_128x64
SLICE_NETLIST = $(SLICE_DIR)/synth/lme_slice.v
SLICE_PLACED  = $(SLICE_DIR)/place/lme_slice.def
SLICE_LEFS    = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(foreach macro,$(SLICE_MACROS),$(KIT_DIR)/lef/$(macro).lef)

SLICE_LAYOUT = $(LAYOUT_MAKE) DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_DIR)/orfs \
               SYNTH_NETLIST_FILES=$(SLICE_NETLIST)
SLICE_RESULTS = $(SLICE_DIR)/orfs/results/asap7/lme_slice/base
SLICE_REPORTS = $(SLICE_DIR)/orfs/reports/asap7/lme_slice/base

# =============================================================================
# Slice stages
# =============================================================================

.PHONY: synth-slice floorplan-slice place-slice early-slice check-slice
.PHONY: do-synth-slice do-floorplan-slice do-place-slice

synth-slice:
	@$(STAGE) $(SLICE_DIR)/synth "$(SLICE_DESIGN) $(SLICE_RTL) $(ROOT)/tools/synth.tcl $(SLICE_SDC)" \
	  "$(TOOL_VERSIONS)" $(MAKE) --no-print-directory do-synth-slice

do-synth-slice:
	@test -n "$(SLICE_RTL)" || { echo "no RTL files in $(SLICE_DESIGN)"; exit 1; }
	SYNTH_TOP=lme_slice \
	SYNTH_FILES="$(SLICE_RTL)" \
	SYNTH_SDC=$(SLICE_SDC) \
	SYNTH_LIBS="$(foreach macro,$(SLICE_MACROS),$(KIT_DIR)/lib/NLDM/$(macro).lib)" \
	SYNTH_OUT=$(SLICE_DIR)/synth \
	SYNTH_THREADS=$(THREADS) \
	$(SYNTH_RUN) > $(SLICE_DIR)/synth/synth.log 2>&1 || { tail -20 $(SLICE_DIR)/synth/synth.log; exit 1; }
	@grep -E 'FLOW-040' $(SLICE_DIR)/synth/synth.log

floorplan-slice: synth-slice
	@$(STAGE) $(SLICE_DIR)/floorplan "$(SLICE_NETLIST) $(SLICE_SDC) $(SLICE_CONFIG) $(SLICE_HOOKS)" \
	  "$(TOOL_VERSIONS)" $(MAKE) --no-print-directory do-floorplan-slice

do-floorplan-slice:
	rm -rf $(SLICE_DIR)/orfs
	mkdir -p $(SLICE_RESULTS)
	cp $(SLICE_NETLIST) $(SLICE_RESULTS)/1_2_yosys.v
	cp $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc
	$(SLICE_LAYOUT) do-1_synth do-floorplan

place-slice: floorplan-slice
	@$(STAGE) $(SLICE_DIR)/place "$(SLICE_DIR)/floorplan/inputs.sha256 $(SLICE_CONFIG) $(SLICE_HOOKS) $(ROOT)/flow/report_place.tcl" \
	  "$(TOOL_VERSIONS)" $(MAKE) --no-print-directory do-place-slice

do-place-slice:
	$(SLICE_LAYOUT) do-place do-3_6_place_repair_timing
	cp $(SLICE_RESULTS)/3_place.def $(SLICE_PLACED)
	cp $(SLICE_RESULTS)/scan_chains.txt $(SLICE_REPORTS)/placed_*.txt $(SLICE_DIR)/place/
	$(MAKE) --no-print-directory slice-image DEF=$(SLICE_PLACED) PNG=$(SLICE_DIR)/place/lme_slice.png
	@cat $(SLICE_DIR)/place/placed_summary.txt

# =============================================================================
# Slice views, checks and early sign-off
# =============================================================================

.PHONY: abstract-slice do-abstract-slice slice-image check-slice-fails equiv-slice

# The placed netlist, scan and repair included, against the RTL
equiv-slice: place-slice
	$(call EQUIV_NETLIST,$(SLICE_DIR)/equiv,lme_slice,$(SLICE_RTL),,$(SLICE_RESULTS)/3_place.v,$(SLICE_DIR)/synth/stages,$(KIT_SS_LIBS) $(foreach macro,$(SLICE_MACROS),$(KIT_DIR)/lib/NLDM/$(macro).lib))

# Abstract and slow timing view of the placed slice, for the top's flow until
# the routed slice has its own
abstract-slice: place-slice
	@$(STAGE) $(SLICE_DIR)/abstract "$(SLICE_DIR)/place/inputs.sha256" \
	  "$(TOOL_VERSIONS)" $(MAKE) --no-print-directory do-abstract-slice

do-abstract-slice:
	$(SLICE_LAYOUT) do-generate_abstract ABSTRACT_SOURCE=3_place
	cp $(SLICE_RESULTS)/lme_slice.lef $(SLICE_DIR)/abstract/lme_slice.lef
	cp $(SLICE_RESULTS)/lme_slice_typ.lib $(SLICE_DIR)/abstract/lme_slice_slow.lib

slice-image:
	QT_QPA_PLATFORM=offscreen DEF=$(DEF) PNG=$(PNG) LEFS="$(SLICE_LEFS)" \
	$(OPENROAD) -no_init -no_splash -exit $(ROOT)/flow/image.tcl > $(SLICE_DIR)/image.log 2>&1

early-slice: place-slice
	$(SIGNOFF) run signoff/lme_slice.toml --early $(SLICE_PLACED) --out $(BUILD)/signoff_early_slice

SLICE_CHECK = DEF=$(SLICE_PLACED) CONFIG=$(SLICE_CONFIG) LEFS="$(SLICE_LEFS)" \
              $(OPENROAD) -no_init -no_splash -exit $(ROOT)/flow/check_floorplan.tcl

check-slice: place-slice
	$(SLICE_CHECK)

# A data macro turned away from its channel, which the check must refuse
check-slice-fails: place-slice
	@if EDIT=$(ROOT)/tests/cases/slice_macro_turned.tcl $(SLICE_CHECK) > $(SLICE_DIR)/check_fails.log 2>&1; then \
	  echo "check_floorplan passed a turned macro"; exit 1; \
	fi
	@grep -E '^FAIL slot 0 turned' $(SLICE_DIR)/check_fails.log

# The top is synthesized and placed with the placed slice's views.
synth-top: abstract-slice

-include flow/top/top.mk
