# -----------------------------------------------------------------------------
# flow.mk : synthesis, floorplan and placement stages of each level
# -----------------------------------------------------------------------------

# A dry run (make -n) still runs each stage's line, because it calls make.
# The stage then runs its command without the key, which would mark it done.
DRY_RUN   = $(findstring n,$(filter-out -%,$(firstword $(MAKEFLAGS))))
STAGE     = $(if $(DRY_RUN),sh -c 'shift 3; exec "$$@"' stage,$(ROOT)/flow/stage.sh)

# Part of every stage's key beside its input files
STAGE_SETTINGS = $(TOOL_VERSIONS) threads=$(FLOW_THREADS)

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

.PHONY: synth-slice floorplan-slice place-slice cts-slice grt-slice route-slice final-slice
.PHONY: do-synth-slice do-floorplan-slice do-place-slice do-cts-slice do-grt-slice do-route-slice do-final-slice

synth-slice:
	@$(STAGE) $(SLICE_DIR)/synth "$(SLICE_DESIGN) $(SLICE_RTL) $(ROOT)/tools/synth.tcl $(SLICE_SDC)" \
	  "$(STAGE_SETTINGS)" $(MAKE) --no-print-directory do-synth-slice

do-synth-slice:
	@test -n "$(SLICE_RTL)" || { echo "no RTL files in $(SLICE_DESIGN)"; exit 1; }
	SYNTH_TOP=lme_slice \
	SYNTH_FILES="$(SLICE_RTL)" \
	SYNTH_SDC=$(SLICE_SDC) \
	SYNTH_LIBS="$(foreach macro,$(SLICE_MACROS),$(KIT_DIR)/lib/NLDM/$(macro).lib)" \
	SYNTH_OUT=$(SLICE_DIR)/synth \
	$(SYNTH_RUN) > $(SLICE_DIR)/synth/synth.log 2>&1 || { tail -20 $(SLICE_DIR)/synth/synth.log; exit 1; }
	@$(call SYNTH_SUMMARY,$(SLICE_DIR)/synth/synth.log)

floorplan-slice: synth-slice
	@$(STAGE) $(SLICE_DIR)/floorplan "$(SLICE_NETLIST) $(SLICE_SDC) $(SLICE_CONFIG) $(SLICE_HOOKS)" \
	  "$(STAGE_SETTINGS)" $(MAKE) --no-print-directory do-floorplan-slice

do-floorplan-slice:
	rm -rf $(SLICE_DIR)/orfs
	mkdir -p $(SLICE_RESULTS)
	cp $(SLICE_NETLIST) $(SLICE_RESULTS)/1_2_yosys.v
	cp $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc
	$(SLICE_LAYOUT) do-1_synth do-floorplan

place-slice: floorplan-slice
	@$(STAGE) $(SLICE_DIR)/place "$(SLICE_DIR)/floorplan/inputs.sha256 $(SLICE_CONFIG) $(SLICE_HOOKS) $(ROOT)/flow/report_place.tcl" \
	  "$(STAGE_SETTINGS)" $(MAKE) --no-print-directory do-place-slice

# The clock tree step starts from 3_place.odb, which the stock flow copies
# from before the repair step.
do-place-slice:
	$(SLICE_LAYOUT) do-place do-3_6_place_repair_timing
	cp $(SLICE_RESULTS)/3_6_place_repair_timing.odb $(SLICE_RESULTS)/3_place.odb
	cp $(SLICE_RESULTS)/3_place.def $(SLICE_PLACED)
	cp $(SLICE_RESULTS)/scan_chains.txt $(SLICE_REPORTS)/placed_*.txt $(SLICE_DIR)/place/
	$(MAKE) --no-print-directory slice-image DEF=$(SLICE_PLACED) PNG=$(SLICE_DIR)/place/lme_slice.png
	@cat $(SLICE_DIR)/place/placed_summary.txt

cts-slice: place-slice
	@$(STAGE) $(SLICE_DIR)/cts "$(SLICE_DIR)/place/inputs.sha256 $(ROOT)/flow/report_stage.tcl" \
	  "$(STAGE_SETTINGS)" $(MAKE) --no-print-directory do-cts-slice

do-cts-slice:
	$(SLICE_LAYOUT) do-cts
	cp $(SLICE_REPORTS)/cts_*.txt $(SLICE_DIR)/cts/
	@cat $(SLICE_DIR)/cts/cts_summary.txt

# Global routing alone, where a change is judged before detailed routing
grt-slice: cts-slice
	@$(STAGE) $(SLICE_DIR)/grt "$(SLICE_DIR)/cts/inputs.sha256" \
	  "$(STAGE_SETTINGS)" $(MAKE) --no-print-directory do-grt-slice

do-grt-slice:
	$(SLICE_LAYOUT) do-5_1_grt
	cp $(SLICE_REPORTS)/grt_*.txt $(SLICE_REPORTS)/congestion*.rpt $(SLICE_DIR)/grt/
	@cat $(SLICE_DIR)/grt/grt_summary.txt

SLICE_ROUTE_LOG = $(SLICE_DIR)/orfs/logs/asap7/lme_slice/base/5_2_route.log

route-slice: grt-slice
	@$(STAGE) $(SLICE_DIR)/route "$(SLICE_DIR)/grt/inputs.sha256" \
	  "$(STAGE_SETTINGS)" $(MAKE) --no-print-directory do-route-slice

do-route-slice:
	$(SLICE_LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(SLICE_REPORTS)/5_route_drc.rpt* $(SLICE_DIR)/route/ 2>/dev/null || true
	@grep -h 'Number of violations = \|^Total wire length = \|^Total number of vias = ' $(SLICE_ROUTE_LOG) | tail -3
	@violations=$$(sed -n 's/.*Number of violations = \([0-9]*\).*/\1/p' $(SLICE_ROUTE_LOG) | tail -1); \
	test "$$violations" = 0 || { echo "router left '$$violations' violations"; exit 1; }

# Filler placement, final DEF and netlist, extraction, then the GDS merged
# with the macros' and cells' layouts
final-slice: route-slice
	@$(STAGE) $(SLICE_DIR)/final "$(SLICE_DIR)/route/inputs.sha256" \
	  "$(STAGE_SETTINGS)" $(MAKE) --no-print-directory do-final-slice

do-final-slice:
	$(SLICE_LAYOUT) do-finish
	$(SLICE_LAYOUT) do-gds
	for suffix in def v sdc spef gds; do \
	  cp $(SLICE_RESULTS)/6_final.$$suffix $(SLICE_DIR)/final/lme_slice.$$suffix || exit 1; \
	done
	cp $(SLICE_REPORTS)/final_*.txt $(SLICE_DIR)/final/
	$(MAKE) --no-print-directory slice-image DEF=$(SLICE_DIR)/final/lme_slice.def PNG=$(SLICE_DIR)/final/lme_slice.png
	$(MAKE) --no-print-directory slice-image DEF=$(SLICE_DIR)/final/lme_slice.def PNG=$(SLICE_DIR)/final/lme_slice_routes.png ROUTES=signal
	$(MAKE) --no-print-directory slice-image DEF=$(SLICE_DIR)/final/lme_slice.def PNG=$(SLICE_DIR)/final/lme_slice_clock.png ROUTES=clock
	@cat $(SLICE_DIR)/final/final_summary.txt
	@test ! -s $(SLICE_DIR)/final/final_electrical.txt || { cat $(SLICE_DIR)/final/final_electrical.txt; exit 1; }

# =============================================================================
# Slice views, checks and early sign-off
# =============================================================================

.PHONY: abstract-slice do-abstract-slice slice-image check-slice-fails equiv-slice

# The final netlist, scan, repair and fill included, against the RTL, or the
# placed one with SLICE_EQUIV_STAGE=place
SLICE_EQUIV_STAGE ?= final
SLICE_EQUIV_NETLIST = $(if $(filter final,$(SLICE_EQUIV_STAGE)),$(SLICE_DIR)/final/lme_slice.v,$(SLICE_RESULTS)/3_place.v)

equiv-slice: $(SLICE_EQUIV_STAGE)-slice
	$(call EQUIV_NETLIST,$(SLICE_DIR)/equiv,lme_slice,$(SLICE_RTL),,$(SLICE_EQUIV_NETLIST),$(SLICE_DIR)/synth/stages,$(KIT_SS_LIBS) $(foreach macro,$(SLICE_MACROS),$(KIT_DIR)/lib/NLDM/$(macro).lib))

# Abstract and timing views for the top, from the routed slice by default or
# from the placed one with SLICE_VIEW_STAGE=place. Each corner is written in a
# session of its own, because with several corners loaded every view takes
# the slow clock-to-output. The SDC leaves out set_driving_cell, which the
# views would count into every arc.
SLICE_VIEW_STAGE ?= final
SLICE_VIEW_DB     = $(SLICE_RESULTS)/$(if $(filter final,$(SLICE_VIEW_STAGE)),6_final,3_place).odb
SLICE_VIEW_SPEF   = $(if $(filter final,$(SLICE_VIEW_STAGE)),$(SLICE_RESULTS)/6_final.spef)
SLICE_VIEW_TREE   = $(if $(filter place,$(SLICE_VIEW_STAGE)),0,1)
SLICE_CORNER_LIBS = $(foreach vt,LVT RVT SLVT,$(KIT_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                      $(foreach group,SIMPLE AO OA,$(KIT_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_211120.lib.gz) \
                      $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
                    $(foreach macro,$(SLICE_MACROS),$(KIT_DIR)/lib/NLDM/$(macro).lib)

# One corner's view: $(call SLICE_VIEW,corner,library corner)
define SLICE_VIEW
	VIEW_CORNER=$(1) VIEW_LIBS="$(call SLICE_CORNER_LIBS,$(2))" \
	VIEW_DB=$(SLICE_VIEW_DB) VIEW_SPEF=$(SLICE_VIEW_SPEF) VIEW_TREE=$(SLICE_VIEW_TREE) \
	VIEW_SDC=$(SLICE_DIR)/abstract/views.sdc VIEW_DIR=$(SLICE_DIR)/abstract PLATFORM_DIR=$(KIT_DIR) \
	$(LAYOUT_RUN) $(ROOT)/flow/views.tcl > $(SLICE_DIR)/abstract/$(1).log 2>&1 \
	  || { tail -20 $(SLICE_DIR)/abstract/$(1).log; exit 1; }
endef

abstract-slice: $(SLICE_VIEW_STAGE)-slice
	@$(STAGE) $(SLICE_DIR)/abstract "$(SLICE_DIR)/$(SLICE_VIEW_STAGE)/inputs.sha256 $(SLICE_SDC) $(ROOT)/flow/views.tcl" \
	  "$(STAGE_SETTINGS) $(SLICE_VIEW_STAGE)" $(MAKE) --no-print-directory do-abstract-slice

do-abstract-slice:
	sed '/set_driving_cell/d' $(SLICE_SDC) > $(SLICE_DIR)/abstract/views.sdc
	$(call SLICE_VIEW,slow,SS)
	$(call SLICE_VIEW,typical,TT)
	$(call SLICE_VIEW,fast,FF)
	@ls $(SLICE_DIR)/abstract/lme_slice.lef $(SLICE_DIR)/abstract/lme_slice_{slow,typical,fast}.lib

slice-image:
	QT_QPA_PLATFORM=offscreen DEF=$(DEF) PNG=$(PNG) ROUTES=$(ROUTES) LEFS="$(SLICE_LEFS)" \
	$(OPENROAD) -no_init -no_splash -exit $(ROOT)/flow/image.tcl > $(SLICE_DIR)/image.log 2>&1

early-slice: place-slice
	$(SIGNOFF) run signoff/lme_slice.toml -j $(CHECK_THREADS) --early $(SLICE_PLACED) --out $(BUILD)/signoff_early_slice

SLICE_CHECK = DEF=$(SLICE_PLACED) CONFIG=$(SLICE_CONFIG) LEFS="$(SLICE_LEFS)" \
              $(OPENROAD) -no_init -no_splash -exit $(ROOT)/flow/check_floorplan.tcl

check-slice: place-slice
	$(SLICE_CHECK)

# Bad floorplans that the check must refuse: a data macro turned away from
# its channel, and a pin channel wider than 12 um
SLICE_BAD_CASES = slice_macro_turned:'^FAIL slot 0 turned' slice_channel_wide:'^FAIL slot 0 pin channel 14.00'

check-slice-fails: place-slice
	@for case in $(SLICE_BAD_CASES); do \
	  name=$${case%%:*}; \
	  if EDIT=$(ROOT)/tests/cases/$$name.tcl $(SLICE_CHECK) > $(SLICE_DIR)/check_$$name.log 2>&1; then \
	    echo "check_floorplan passed $$name"; exit 1; \
	  fi; \
	  grep -E "$${case#*:}" $(SLICE_DIR)/check_$$name.log || { echo "$$name failed for another reason"; exit 1; }; \
	done

# The top is synthesized and placed with the placed slice's views.
synth-top: abstract-slice

include flow/top/top.mk

# =============================================================================
# Instance counts
# =============================================================================

.PHONY: counts

COUNTS_SLICE_DEF ?= $(SLICE_DIR)/final/lme_slice.def
COUNTS_TOP_DEF   ?= $(TOP_DIR)/final/lme_top.def
COUNTS_OUT       ?= $(BUILD)/counts.txt

counts:
	python3 $(ROOT)/flow/counts.py --slice $(COUNTS_SLICE_DEF) --top $(COUNTS_TOP_DEF) --out $(COUNTS_OUT)
