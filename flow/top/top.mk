# -----------------------------------------------------------------------------
# top.mk : stages of the top level, synthesis to GDS
# -----------------------------------------------------------------------------

# =============================================================================
# Top settings
# =============================================================================

TOP_DIR      = $(BUILD)/top
TOP_DESIGN   = $(ROOT)/designs/lme_top.json
TOP_RTL      = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN) 2>/dev/null)
TOP_SDC      = $(ROOT)/constraints/lme_top_func.sdc
TOP_CONFIG   = $(ROOT)/flow/top/config.mk
TOP_HOOKS    = $(foreach hook,die_area dont_use floorplan pins pdn scan_swap scan_stitch wire_rc report,$(ROOT)/flow/top/$(hook).tcl)
TOP_CTS_HOOKS = $(ROOT)/flow/top/cts_pre.tcl $(ROOT)/flow/top/cts_post.tcl $(ROOT)/flow/report_stage.tcl
TOP_NETLIST  = $(TOP_DIR)/synth/lme_top.v
TOP_PLACED   = $(TOP_DIR)/place/lme_top.def

# The slice's abstract and timing views, written by the slice's flow. The top
# is synthesized with the slow view and laid out with the slow and fast ones.
# The GDS is needed from the final stage on.
TOP_SLICE_VIEWS    ?= $(BUILD)/slice/abstract
TOP_SLICE_LEF      ?= $(TOP_SLICE_VIEWS)/lme_slice.lef
TOP_SLICE_LIB      ?= $(TOP_SLICE_VIEWS)/lme_slice_slow.lib
TOP_SLICE_FAST_LIB ?= $(TOP_SLICE_VIEWS)/lme_slice_fast.lib
TOP_SLICE_GDS      ?= $(BUILD)/slice/final/lme_slice.gds

TOP_LAYOUT  = $(LAYOUT_MAKE) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_DIR)/orfs \
              SYNTH_NETLIST_FILES=$(TOP_NETLIST) \
              TOP_SLICE_LEF=$(TOP_SLICE_LEF) TOP_SLICE_LIB=$(TOP_SLICE_LIB) \
              TOP_SLICE_FAST_LIB=$(TOP_SLICE_FAST_LIB) TOP_SLICE_GDS=$(TOP_SLICE_GDS)
TOP_RESULTS = $(TOP_DIR)/orfs/results/asap7/lme_top/base
TOP_REPORTS = $(TOP_DIR)/orfs/reports/asap7/lme_top/base
TOP_LOGS    = $(TOP_DIR)/orfs/logs/asap7/lme_top/base
TOP_LEFS    = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TOP_SLICE_LEF)
TOP_SUB     = $(MAKE) --no-print-directory

# =============================================================================
# Top stages
# =============================================================================

.PHONY: synth-top floorplan-top place-top early-top check-top check-top-fails
.PHONY: do-synth-top do-floorplan-top do-place-top

synth-top:
	@$(STAGE) $(TOP_DIR)/synth "$(TOP_DESIGN) $(TOP_RTL) $(ROOT)/tools/synth.tcl $(TOP_SDC) $(TOP_SLICE_LIB)" \
	  "$(STAGE_SETTINGS)" $(TOP_SUB) do-synth-top

# The slice stays a black box, timed by its own view
do-synth-top:
	@test -n "$(TOP_RTL)" || { echo "no RTL files in $(TOP_DESIGN)"; exit 1; }
	SYNTH_TOP=lme_top \
	SYNTH_FILES="$(TOP_RTL)" \
	SYNTH_BLACKBOX=lme_slice \
	SYNTH_SDC=$(TOP_SDC) \
	SYNTH_LIBS=$(TOP_SLICE_LIB) \
	SYNTH_OUT=$(TOP_DIR)/synth \
	$(SYNTH_RUN) > $(TOP_DIR)/synth/synth.log 2>&1 || { tail -20 $(TOP_DIR)/synth/synth.log; exit 1; }
	@$(call SYNTH_SUMMARY,$(TOP_DIR)/synth/synth.log)

floorplan-top: synth-top
	@$(STAGE) $(TOP_DIR)/floorplan "$(TOP_NETLIST) $(TOP_SDC) $(TOP_CONFIG) $(TOP_HOOKS) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) $(TOP_SLICE_FAST_LIB)" \
	  "$(STAGE_SETTINGS)" $(TOP_SUB) do-floorplan-top

do-floorplan-top:
	rm -rf $(TOP_DIR)/orfs
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_LAYOUT) do-1_synth do-floorplan

# Placement ends with the flow's timing repair and a second legalization. The
# clock tree step starts from 3_place.odb, which the stock flow copies from
# before that repair.
place-top: floorplan-top
	@$(STAGE) $(TOP_DIR)/place "$(TOP_DIR)/floorplan/inputs.sha256 $(TOP_CONFIG) $(TOP_HOOKS)" \
	  "$(STAGE_SETTINGS)" $(TOP_SUB) do-place-top

do-place-top:
	$(TOP_LAYOUT) do-place do-3_6_place_repair_timing
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb
	cd $(TOP_RESULTS) && DB=$(TOP_RESULTS)/3_6_place_repair_timing.odb DEF=$(TOP_PLACED) \
	  LEFS="$(TOP_LEFS)" SLICE_LIB=$(TOP_SLICE_LIB) SDC=$(TOP_SDC) REPORTS=$(TOP_DIR)/place PLATFORM_DIR=$(KIT_DIR) \
	  KIT_LIBS="$(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_2*.lib*)" \
	  $(LAYOUT_RUN) $(ROOT)/flow/top/report.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(TOP_PLACED) PNG=$(TOP_DIR)/place/lme_top.png LEFS="$(TOP_LEFS)" \
	  $(OPENROAD) -no_init -no_splash -exit $(ROOT)/flow/image.tcl > $(TOP_DIR)/place/image.log 2>&1
	@cat $(TOP_DIR)/place/summary.txt

# =============================================================================
# Clock tree and routing
# =============================================================================

.PHONY: cts-top grt-top route-top final-top top-image
.PHONY: do-cts-top do-grt-top do-route-top do-final-top

cts-top: place-top
	@$(STAGE) $(TOP_DIR)/cts "$(TOP_DIR)/place/inputs.sha256 $(TOP_CONFIG) $(TOP_CTS_HOOKS)" \
	  "$(STAGE_SETTINGS)" $(TOP_SUB) do-cts-top

do-cts-top:
	$(TOP_LAYOUT) do-cts
	cp $(TOP_REPORTS)/cts_*.txt $(TOP_DIR)/cts/
	@cat $(TOP_DIR)/cts/cts_clock.txt $(TOP_DIR)/cts/cts_summary.txt

# Global routing alone, where a change is judged before detailed routing
grt-top: cts-top
	@$(STAGE) $(TOP_DIR)/grt "$(TOP_DIR)/cts/inputs.sha256 $(ROOT)/flow/top/grt_pre.tcl $(ROOT)/flow/top/grt_post.tcl" \
	  "$(STAGE_SETTINGS)" $(TOP_SUB) do-grt-top

do-grt-top:
	$(TOP_LAYOUT) do-5_1_grt
	cp $(TOP_REPORTS)/grt_*.txt $(TOP_REPORTS)/congestion*.rpt $(TOP_DIR)/grt/
	@grep -h 'GRT-0096\|overflow' $(TOP_LOGS)/5_1_grt.log | tail -3
	@cat $(TOP_DIR)/grt/grt_summary.txt

route-top: grt-top
	@$(STAGE) $(TOP_DIR)/route "$(TOP_DIR)/grt/inputs.sha256" \
	  "$(STAGE_SETTINGS)" $(TOP_SUB) do-route-top

do-route-top:
	$(TOP_LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TOP_REPORTS)/5_route_drc.rpt* $(TOP_DIR)/route/ 2>/dev/null || true
	@grep -h 'Number of violations\|Total wire length\|Total number of vias' $(TOP_LOGS)/5_2_route.log | tail -3

# Final report, DEF, netlist and extraction, then the GDS merged with the
# cells' and the six slices' layouts
final-top: route-top
	@test -f $(TOP_SLICE_GDS) || { echo "no slice GDS at $(TOP_SLICE_GDS)"; exit 1; }
	@$(STAGE) $(TOP_DIR)/final "$(TOP_DIR)/route/inputs.sha256 $(TOP_SLICE_GDS)" \
	  "$(STAGE_SETTINGS)" $(TOP_SUB) do-final-top

do-final-top:
	$(TOP_LAYOUT) do-finish
	$(TOP_LAYOUT) do-gds
	for suffix in def v sdc spef gds; do \
	  cp $(TOP_RESULTS)/6_final.$$suffix $(TOP_DIR)/final/lme_top.$$suffix || exit 1; \
	done
	cp $(TOP_REPORTS)/6_finish.rpt $(TOP_DIR)/final/ 2>/dev/null || true
	$(MAKE) --no-print-directory top-image DEF=$(TOP_DIR)/final/lme_top.def PNG=$(TOP_DIR)/final/lme_top.png

top-image:
	QT_QPA_PLATFORM=offscreen DEF=$(DEF) PNG=$(PNG) LEFS="$(TOP_LEFS)" \
	  $(OPENROAD) -no_init -no_splash -exit $(ROOT)/flow/image.tcl > $(TOP_DIR)/image.log 2>&1

# =============================================================================
# Top checks and early sign-off
# =============================================================================

.PHONY: equiv-top

# The final netlist against the RTL, the six slices as black boxes of the
# same ports in both
TOP_EQUIV_LIBS = $(KIT_SS_LIBS)

equiv-top: final-top
	$(call EQUIV_NETLIST,$(TOP_DIR)/equiv,lme_top,$(TOP_RTL),,$(TOP_DIR)/final/lme_top.v,$(TOP_DIR)/synth/stages,$(TOP_EQUIV_LIBS),lme_slice,hclk)

early-top: place-top
	$(SIGNOFF) run signoff/lme_top.toml -j $(CHECK_THREADS) --early $(TOP_PLACED) --out $(BUILD)/signoff_early_top

check-top: place-top
	DEF=$(TOP_PLACED) LEFS="$(TOP_LEFS)" CONFIG=$(TOP_CONFIG) \
	  $(OPENROAD) -no_init -no_splash -exit $(ROOT)/flow/top/check.tcl

# A placement with a slice turned the wrong way, which the check must refuse
check-top-fails: place-top
	! DEF=$(TOP_PLACED) LEFS="$(TOP_LEFS)" CONFIG=$(TOP_CONFIG) \
	  EDIT=$(ROOT)/tests/cases/top_slice_turned.tcl \
	  $(OPENROAD) -no_init -no_splash -exit $(ROOT)/flow/top/check.tcl

# =============================================================================
# Picture of the routed top
# =============================================================================

.PHONY: top-picture

PYTHON_EXE      ?= python3
TOP_PICTURE_GDS ?= $(TOP_DIR)/final/lme_top.gds
TOP_PICTURE     ?= $(TOP_DIR)/final/lme_top_gds.png
TOP_PICTURE_WIDTH ?= 1600

top-picture:
	$(PYTHON_EXE) $(ROOT)/flow/gds_image.py --gds $(TOP_PICTURE_GDS) --png $(TOP_PICTURE) --width $(TOP_PICTURE_WIDTH)
