# -----------------------------------------------------------------------------
# checks.mk : scan, reset, flat timing and floorplan target checks
# -----------------------------------------------------------------------------

CHECK_DIR   = $(BUILD)/checks
CHECK_FLOW  = $(ROOT)/flow/checks
CHECK_CASES = $(ROOT)/tests/cases

# =============================================================================
# Inputs
# =============================================================================

# The placed levels by default. Once both are routed, the final DEFs and
# SPEFs are given instead, with CHECK_CLOCK_TREE=1.
CHECK_SLICE_DEF    ?= $(SLICE_PLACED)
CHECK_SLICE_CHAINS ?= $(SLICE_DIR)/place/scan_chains.txt
CHECK_TOP_DEF      ?= $(TOP_PLACED)
CHECK_TOP_LOG      ?= $(TOP_DIR)/orfs/logs/asap7/lme_top/base/3_3_place_gp.log
CHECK_SLICE_LEF    ?= $(TOP_SLICE_LEF)
CHECK_SLICE_SPEF   ?= $(CHECK_DIR)/slice/estimated.spef
CHECK_TOP_SPEF     ?= $(CHECK_DIR)/top/estimated.spef
CHECK_CLOCK_TREE   ?= 0

CHECK_MACROS    = fakeram_256x128 fakeram7_256x32 fakeram_256x64 fakeram7_128x64
CHECK_CELL_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_MACRO_LEFS = $(foreach macro,$(CHECK_MACROS),$(KIT_DIR)/lef/$(macro).lef)

# Liberty of one corner, the macros' typical views included:
# $(call CHECK_LIBS,SS|TT|FF)
CHECK_LIBS = $(foreach vt,LVT RVT SLVT,$(KIT_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
               $(foreach group,SIMPLE AO OA,$(KIT_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_211120.lib.gz) \
               $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
             $(foreach macro,$(CHECK_MACROS),$(KIT_DIR)/lib/NLDM/$(macro).lib)

.PHONY: checks checks-fail check-views check-scan check-reset check-flat check-insertion check-vt check-outline
.PHONY: check-scan-fails check-reset-fails check-flat-fails check-insertion-fails check-vt-fails check-outline-fails
.PHONY: check-grid-drop check-grid-drop-fails

checks: check-scan check-reset check-flat check-insertion check-vt check-outline

checks-fail: check-scan-fails check-reset-fails check-flat-fails check-insertion-fails check-vt-fails check-outline-fails

# =============================================================================
# Netlists and parasitics
# =============================================================================

# Netlist and estimated parasitics of a level, written from its DEF:
# $(call CHECK_VIEWS,folder,DEF,LEFs,edit script)
define CHECK_VIEWS
	@echo "views of $(2) into $(1)"
	@mkdir -p $(1)
	@LEFS="$(3)" LIBS="$(call CHECK_LIBS,SS) $(CHECK_SLICE_LIB)" DEF=$(2) EDIT=$(4) OUT_DIR=$(1) \
	  PLATFORM_DIR=$(KIT_DIR) $(CHECK_LAYOUT_RUN) $(CHECK_FLOW)/placed_views.tcl > $(1)/views.log 2>&1 \
	  || { tail -20 $(1)/views.log; exit 1; }
endef

CHECK_SLICE_LIB ?= $(TOP_SLICE_LIB)
CHECK_TOP_LEFS   = $(CHECK_CELL_LEFS) $(CHECK_SLICE_LEF)
CHECK_SLICE_LEFS = $(CHECK_CELL_LEFS) $(CHECK_MACRO_LEFS)

check-views: $(CHECK_DIR)/slice/netlist.v $(CHECK_DIR)/top/netlist.v

# The DEF's path is kept, so that another DEF given by name redoes the views
.PHONY: check-force
$(CHECK_DIR)/%/def.path: check-force
	@mkdir -p $(@D)
	@echo '$(abspath $(if $(filter slice,$*),$(CHECK_SLICE_DEF),$(CHECK_TOP_DEF)))' | cmp -s - $@ \
	  || echo '$(abspath $(if $(filter slice,$*),$(CHECK_SLICE_DEF),$(CHECK_TOP_DEF)))' > $@

$(CHECK_DIR)/slice/netlist.v: $(CHECK_SLICE_DEF) $(CHECK_DIR)/slice/def.path $(CHECK_FLOW)/placed_views.tcl
	$(call CHECK_VIEWS,$(CHECK_DIR)/slice,$(CHECK_SLICE_DEF),$(CHECK_SLICE_LEFS),)

$(CHECK_DIR)/top/netlist.v: $(CHECK_TOP_DEF) $(CHECK_DIR)/top/def.path $(CHECK_SLICE_LEF) $(CHECK_FLOW)/placed_views.tcl
	$(call CHECK_VIEWS,$(CHECK_DIR)/top,$(CHECK_TOP_DEF),$(CHECK_TOP_LEFS),)

# =============================================================================
# Cell models
# =============================================================================

# The kit ships RVT models only. The LVT and SLVT ones are the same with
# their own names, and the UDPs go into a file of their own that is read
# first. Every flop output gets 50 ps, so that data can never overtake a
# clock that passes through gates and buffers of no delay.
CHECK_CELLS = $(CHECK_DIR)/cells
CHECK_MODEL_DIR = $(KIT_DIR)/verilog/stdcell

$(CHECK_CELLS)/cells.f: $(CHECK_FLOW)/checks.mk
	@echo "cell models into $(CHECK_CELLS)"
	@rm -rf $(CHECK_CELLS)
	@mkdir -p $(CHECK_CELLS)
	@sed -n '/^primitive/,/^endprimitive/p' $(CHECK_MODEL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v > $(CHECK_CELLS)/primitives.v
	@for model in $(CHECK_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v $(CHECK_MODEL_DIR)/empty.v; do \
	  for vt in R L SL; do \
	    sed -e '/^primitive/,/^endprimitive/d' \
	        -e "s/^module \([A-Za-z0-9_]*\)_ASAP7_75t_R\b/module \1_ASAP7_75t_$$vt/" \
	        -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #(0.05) (\2, /' \
	        $$model > $(CHECK_CELLS)/$${vt}_$$(basename $$model); \
	  done; \
	done
	@grep -q 'buf #(0.05) (QN' $(CHECK_CELLS)/R_asap7sc7p5t_SEQ_RVT_TT_220101.v
	@ls $(CHECK_CELLS)/primitives.v $(CHECK_CELLS)/[LRS]*.v > $@

CHECK_MACRO_MODELS = $(foreach macro,$(CHECK_MACROS),$(ROOT)/tb/models/$(macro).sv)

# =============================================================================
# Scan shift
# =============================================================================

# A known pattern through every chain of the stitched netlist, with scan_en
# and test_mode at 1. Each chain must return it after exactly its length.
CHECK_SCAN_SLICE_TB = $(CHECK_MACRO_MODELS) $(ROOT)/tests/scan/scan_shift.sv $(ROOT)/tests/scan/scan_slice_tb.sv
CHECK_SCAN_TOP_TB   = $(CHECK_MACRO_MODELS) $(ROOT)/tests/scan/scan_shift.sv $(ROOT)/tests/scan/scan_top_tb.sv

# A simulation passes on exit 0 with its passing line in the log:
# $(call CHECK_SIM,testbench top,sources,plusargs,log,verdict word)
CHECK_SIM = rm -f $(4); $(call CHECK_SIM_RUN,$(1),$(CHECK_CELLS)/cells.f,$(2),$(3),$(4)); status=$$?; \
  grep -i -E '^($(5)|fatal)|error' $(4) || tail -20 $(4); \
  grep -q '^$(5) PASS' $(4) && test $$status -eq 0

# $(call CHECK_SCAN_SLICE,folder,slice netlist,chain report)
CHECK_SCAN_SLICE = python3 $(CHECK_FLOW)/scan_lengths.py --slice-report $(3) --slice-netlist $(2) --out $(1)/chains.txt || exit 1; \
  $(call CHECK_SIM,scan_slice_tb,$(2) $(CHECK_SCAN_SLICE_TB),+chains=$(1)/chains.txt,$(1)/scan.log,SCAN)

check-scan: $(CHECK_CELLS)/cells.f check-views
	@$(call CHECK_SCAN_SLICE,$(CHECK_DIR)/slice,$(CHECK_DIR)/slice/netlist.v,$(CHECK_SLICE_CHAINS))
	@python3 $(CHECK_FLOW)/scan_lengths.py --slice-report $(CHECK_SLICE_CHAINS) --slice-netlist $(CHECK_DIR)/slice/netlist.v \
	  --top-log $(CHECK_TOP_LOG) --top-netlist $(CHECK_DIR)/top/netlist.v --out $(CHECK_DIR)/top/chains.txt
	@$(call CHECK_SIM,scan_top_tb,$(CHECK_DIR)/slice/netlist.v $(CHECK_DIR)/top/netlist.v $(CHECK_SCAN_TOP_TB),+chains=$(CHECK_DIR)/top/chains.txt,$(CHECK_DIR)/top/scan.log,SCAN)

# Chain 0 of the slice with its tenth flop bypassed must come out one edge early
CHECK_SCAN_CASE = $(CHECK_DIR)/cases/scan_chain_skip

check-scan-fails: $(CHECK_CELLS)/cells.f
	$(call CHECK_VIEWS,$(CHECK_SCAN_CASE),$(CHECK_SLICE_DEF),$(CHECK_SLICE_LEFS),$(CHECK_CASES)/scan_chain_skip.tcl)
	@! ( $(call CHECK_SCAN_SLICE,$(CHECK_SCAN_CASE),$(CHECK_SCAN_CASE)/netlist.v,$(CHECK_SLICE_CHAINS)) )
	grep -E '^scan: chain 0 FAILS, pattern returns after [0-9]+ edges' $(CHECK_SCAN_CASE)/scan.log
	test $$(grep -c '^scan: chain [1-3] passes' $(CHECK_SCAN_CASE)/scan.log) -eq 3

# =============================================================================
# Reset from X
# =============================================================================

# A few hundred cycles of the placed top and slices from an unknown start,
# both resets applied and released, every ready, valid and one-bit control
# output known from the release on.
CHECK_RESET_TB = $(CHECK_MACRO_MODELS) $(ROOT)/tests/reset/reset_x_tb.sv

# $(call CHECK_RESET,folder,top netlist)
CHECK_RESET = $(call CHECK_SIM,reset_x_tb,$(CHECK_DIR)/slice/netlist.v $(2) $(CHECK_RESET_TB),,$(1)/reset.log,RESET)

check-reset: $(CHECK_CELLS)/cells.f check-views
	@$(call CHECK_RESET,$(CHECK_DIR)/top,$(CHECK_DIR)/top/netlist.v)

# req_ready[0] left undriven must show as unknown
CHECK_RESET_CASE = $(CHECK_DIR)/cases/reset_ready_open

check-reset-fails: $(CHECK_CELLS)/cells.f check-views
	$(call CHECK_VIEWS,$(CHECK_RESET_CASE),$(CHECK_TOP_DEF),$(CHECK_TOP_LEFS),$(CHECK_CASES)/reset_ready_open.tcl)
	@! ( $(call CHECK_RESET,$(CHECK_RESET_CASE),$(CHECK_RESET_CASE)/netlist.v) )
	grep -E '^reset: req_ready\[0\] unknown' $(CHECK_RESET_CASE)/reset.log

# =============================================================================
# Flat timing
# =============================================================================

# Top and six slices linked flat with each level's parasitics:
# $(call CHECK_FLAT,script,mode,corner,library corner,folder,extra environment)
CHECK_FLAT = mkdir -p $(5) && \
  LIBS="$(call CHECK_LIBS,$(4))" TOP_NETLIST=$(CHECK_DIR)/top/netlist.v SLICE_NETLIST=$(CHECK_DIR)/slice/netlist.v \
  TOP_SPEF=$(CHECK_TOP_SPEF) SLICE_SPEF=$(CHECK_SLICE_SPEF) SDC=$(ROOT)/constraints/lme_top_$(2).sdc \
  SLICE_SDC=$(ROOT)/constraints/lme_slice_$(2).sdc \
  CLOCK_TREE=$(CHECK_CLOCK_TREE) MODE=$(2) CORNER=$(3) REPORT=$(5)/$(2)_$(3).txt $(6) \
  $(CHECK_LAYOUT_RUN) $(CHECK_FLOW)/$(1) > $(5)/$(2)_$(3).log 2>&1; \
  status=$$?; grep -E '^(flat|insertion|FLAT|INSERTION)' $(5)/$(2)_$(3).log; \
  grep -q -E '^(FLAT|INSERTION) ' $(5)/$(2)_$(3).log || tail -5 $(5)/$(2)_$(3).log; \
  exit $$status

# Every session runs, and the target fails if any one did
check-flat: check-views
	@failed=0; \
	for run in func:slow:SS func:fast:FF shift:slow:SS shift:fast:FF; do \
	  IFS=: read mode corner lib <<< "$$run"; \
	  ( $(call CHECK_FLAT,flat_timing.tcl,$${mode},$${corner},$${lib},$(CHECK_DIR)/flat,) ) || failed=1; \
	done; \
	exit $$failed

# A missing slice SPEF, an output left without its output delay, a slice SDC
# whose configuration budget has another name, and that budget raised past
# the flat figure
CHECK_FLAT_BUDGET_CASES = $(CHECK_DIR)/cases/flat_budget

check-flat-fails: check-views
	@! ( $(call CHECK_FLAT,flat_timing.tcl,func,slow,SS,$(CHECK_DIR)/cases/flat_missing,SLICE_SPEF=$(CHECK_DIR)/slice/missing.spef) )
	grep 'flat: cannot read .*missing.spef' $(CHECK_DIR)/cases/flat_missing/func_slow.log
	@! ( $(call CHECK_FLAT,flat_timing.tcl,func,slow,SS,$(CHECK_DIR)/cases/flat_output_free,EDIT=$(CHECK_CASES)/flat_output_free.tcl) )
	grep -E '^FLAT FAIL .*1 unconstrained endpoints' $(CHECK_DIR)/cases/flat_output_free/func_slow.log
	@mkdir -p $(CHECK_FLAT_BUDGET_CASES)/unnamed $(CHECK_FLAT_BUDGET_CASES)/high
	sed 's/cfg_hold_share/config_hold_share/g' $(ROOT)/constraints/lme_slice_func.sdc > $(CHECK_FLAT_BUDGET_CASES)/unnamed/lme_slice_func.sdc
	@! ( $(call CHECK_FLAT,flat_timing.tcl,func,fast,FF,$(CHECK_FLAT_BUDGET_CASES)/unnamed,SLICE_SDC=$(CHECK_FLAT_BUDGET_CASES)/unnamed/lme_slice_func.sdc) )
	grep -E 'flat: .* sets no cfg_hold_share' $(CHECK_FLAT_BUDGET_CASES)/unnamed/func_fast.log
	sed -f $(CHECK_CASES)/flat_budget_high.sed $(ROOT)/constraints/lme_slice_func.sdc > $(CHECK_FLAT_BUDGET_CASES)/high/lme_slice_func.sdc
	grep -q '^set cfg_hold_share  *90$$' $(CHECK_FLAT_BUDGET_CASES)/high/lme_slice_func.sdc
	@! ( $(call CHECK_FLAT,flat_timing.tcl,func,fast,FF,$(CHECK_FLAT_BUDGET_CASES)/high,SLICE_SDC=$(CHECK_FLAT_BUDGET_CASES)/high/lme_slice_func.sdc) )
	grep -E '^flat: budget cfg +least +[0-9.]+ ps at u_slice[0-5]/cfg_' $(CHECK_FLAT_BUDGET_CASES)/high/func_fast.log
	grep -E '^FLAT FAIL func fast: .*cfg input u_slice[0-5]/cfg_[a-z_]+(\[[0-9]+\])? arrives [0-9.]+ ps after its mean clock, under its 90 ps budget' \
	  $(CHECK_FLAT_BUDGET_CASES)/high/func_fast.log

# =============================================================================
# Insertion delay
# =============================================================================

check-insertion: check-views
	@failed=0; \
	for run in slow:SS typical:TT fast:FF; do \
	  IFS=: read corner lib <<< "$$run"; \
	  ( $(call CHECK_FLAT,insertion.tcl,func,$${corner},$${lib},$(CHECK_DIR)/insertion,) ) || failed=1; \
	done; \
	exit $$failed

# A slice whose clock passes a chain of buffers before its flops has a tree,
# but one far over the limit
CHECK_INSERTION_CASE = $(CHECK_DIR)/cases/insertion_long_root

check-insertion-fails: check-views
	$(call CHECK_VIEWS,$(CHECK_INSERTION_CASE),$(CHECK_SLICE_DEF),$(CHECK_SLICE_LEFS),$(CHECK_CASES)/insertion_long_root.tcl)
	@! ( $(call CHECK_FLAT,insertion.tcl,func,slow,SS,$(CHECK_INSERTION_CASE),SLICE_NETLIST=$(CHECK_INSERTION_CASE)/netlist.v SLICE_SPEF=$(CHECK_INSERTION_CASE)/estimated.spef) )
	grep -E '^insertion: slow +u_slice0 +[0-9]+ +0 ' $(CHECK_INSERTION_CASE)/func_slow.log
	grep -E '^insertion: FAIL u_slice0 insertion [0-9.]+ ps, at most 650' $(CHECK_INSERTION_CASE)/func_slow.log

# =============================================================================
# Vt share and outline
# =============================================================================

check-vt:
	python3 $(CHECK_FLOW)/vt_share.py --slice $(CHECK_SLICE_DEF) --top $(CHECK_TOP_DEF)

# A slice of ten cells, four of them SLVT
check-vt-fails:
	mkdir -p $(CHECK_DIR)/cases
	! python3 $(CHECK_FLOW)/vt_share.py --slice $(CHECK_CASES)/vt_share_high.def --top $(CHECK_TOP_DEF) \
	  > $(CHECK_DIR)/cases/vt_share_high.log 2>&1
	grep '^vt_share: FAIL lme_slice SLVT share 40.0%' $(CHECK_DIR)/cases/vt_share_high.log

# $(call CHECK_OUTLINE,level,DEF,LEFs,edit script,log)
CHECK_OUTLINE = ( mkdir -p $(dir $(5)) && \
  LEVEL=$(1) DEF=$(2) LEFS="$(3)" EDIT=$(4) $(CHECK_LAYOUT_RUN) $(CHECK_FLOW)/outline.tcl > $(5) 2>&1; \
  status=$$?; grep -E '^(outline|OUTLINE)' $(5); grep -q '^OUTLINE ' $(5) || tail -5 $(5); exit $$status )

check-outline:
	@$(call CHECK_OUTLINE,slice,$(CHECK_SLICE_DEF),$(CHECK_SLICE_LEFS),,$(CHECK_DIR)/outline/slice.log)
	@$(call CHECK_OUTLINE,top,$(CHECK_TOP_DEF),$(CHECK_TOP_LEFS),,$(CHECK_DIR)/outline/top.log)

# Slot 0's pin channel widened to 14 um, and a square die
check-outline-fails:
	@! $(call CHECK_OUTLINE,slice,$(CHECK_SLICE_DEF),$(CHECK_SLICE_LEFS),$(CHECK_CASES)/slice_channel_wide.tcl,$(CHECK_DIR)/cases/outline_channel_wide.log)
	grep -E '^outline: FAIL plain channel .*slot.*14\.000 um' $(CHECK_DIR)/cases/outline_channel_wide.log
	@! $(call CHECK_OUTLINE,top,$(CHECK_TOP_DEF),$(CHECK_TOP_LEFS),$(CHECK_CASES)/top_die_square.tcl,$(CHECK_DIR)/cases/outline_die_square.log)
	grep -E '^outline: FAIL aspect 1\.000' $(CHECK_DIR)/cases/outline_die_square.log

# A report, not a check: the worst hold path through each group of the
# slices' inputs, timed flat on the routed levels at FF, with the delay of its
# hold buffers (flow/checks/input_hold.tcl)
.PHONY: report-input-hold report-input-hold-views
report-input-hold: final-top
	@$(MAKE) --no-print-directory report-input-hold-views $(CHECK_ROUTED_SETTINGS)

report-input-hold-views: check-views
	@$(call CHECK_FLAT,input_hold.tcl,func,fast,FF,$(CHECK_DIR)/input_hold,)

# Without the spare search, the paths whose point handles the layout tool
# cannot resolve must stop the report
.PHONY: report-input-hold-fails report-input-hold-fails-views
CHECK_INPUT_HOLD_CASE = $(CHECK_DIR)/cases/input_hold_no_spare

report-input-hold-fails: final-top
	@$(MAKE) --no-print-directory report-input-hold-fails-views $(CHECK_ROUTED_SETTINGS)

report-input-hold-fails-views: check-views
	@! ( $(call CHECK_FLAT,input_hold.tcl,func,fast,FF,$(CHECK_INPUT_HOLD_CASE),EDIT=$(CHECK_CASES)/input_hold_no_spare.tcl) )
	grep -E 'flat: input hold: the points of the path .* -> .* could not be read' $(CHECK_INPUT_HOLD_CASE)/func_fast.log

# =============================================================================
# Grid drop
# =============================================================================

# Static drop of the top's mesh with each slice's current spread along its M6
# straps. The power comes from the top's sign-off report, or is given as
# GRID_DROP_POWER="--slice-mw MW --top-mw MW".
GRID_DROP_DEF    ?= $(TOP_DIR)/final/lme_top.def
GRID_DROP_LEF    ?= $(TOP_SLICE_LEF)
GRID_DROP_CONFIG ?= $(ROOT)/signoff/lme_top.toml
GRID_DROP_POWER  ?= --report $(BUILD)/signoff/lme_top/report.json
GRID_DROP_LIMIT  ?= 2.0

# $(call CHECK_GRID_DROP,DEF,log)
CHECK_GRID_DROP = ( mkdir -p $(dir $(2)) && \
  OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=1 python3 $(CHECK_FLOW)/grid_drop.py --def $(1) --slice-lef $(GRID_DROP_LEF) \
    --config $(GRID_DROP_CONFIG) $(GRID_DROP_POWER) --models spread --limit $(GRID_DROP_LIMIT) > $(2) 2>&1; \
  status=$$?; grep -E '^(grid_drop: (VDD|VSS) spread worst|grid_drop: FAIL|GRID_DROP)' $(2); exit $$status )

check-grid-drop:
	@$(call CHECK_GRID_DROP,$(GRID_DROP_DEF),$(CHECK_DIR)/grid_drop/lme_top.log)

# A bump array that feeds the mesh only from the die's lower edge: the
# configuration's feed points above 50 um dropped. (With the present bump
# array the earlier case, the M8 straps over the slices removed, reads 0.56%
# and 0.89% and no longer fails.)
CHECK_GRID_DROP_CASE = $(CHECK_DIR)/cases/grid_drop_edge_bumps

check-grid-drop-fails:
	@mkdir -p $(CHECK_GRID_DROP_CASE)
	awk -f $(CHECK_CASES)/grid_drop_edge_bumps.awk $(GRID_DROP_CONFIG) > $(CHECK_GRID_DROP_CASE)/lme_top.toml
	@! $(MAKE) --no-print-directory check-grid-drop GRID_DROP_CONFIG=$(CHECK_GRID_DROP_CASE)/lme_top.toml \
	  CHECK_DIR=$(CHECK_GRID_DROP_CASE) GRID_DROP_POWER="$(GRID_DROP_POWER)"
	grep -E '^GRID_DROP FAIL .*VSS spread [0-9]{2}\.[0-9]+%' $(CHECK_GRID_DROP_CASE)/grid_drop/lme_top.log

# =============================================================================
# Routed levels
# =============================================================================

# One corner of a routed level, with warnings of constraints that match
# nothing taken as failures:
# $(call CHECK_ROUTED,level,corner,library corner,database,SPEF,SDC,router log,
#         level's own view,folder,extra environment)
CHECK_ROUTED = mkdir -p $(9) && \
  LEVEL=$(1) CORNER=$(2) LIBS="$(call CHECK_LIBS,$(3)) $(8)" DB=$(4) SPEF=$(5) SDC=$(6) ROUTE_LOG=$(7) \
  PENDING=$(ROOT)/signoff/pending REPORT=$(9)/$(1)_$(2).txt $(10) \
  $(CHECK_LAYOUT_RUN) $(CHECK_FLOW)/routed.tcl > $(9)/$(1)_$(2).log 2>&1; \
  status=$$?; \
  grep -E '^(routed|ROUTED)' $(9)/$(1)_$(2).log; \
  grep -q -E '^ROUTED ' $(9)/$(1)_$(2).log || { tail -5 $(9)/$(1)_$(2).log; status=1; }; \
  if grep -E 'STA-[0-9]+\].*(not found|does nothing)' $(9)/$(1)_$(2).log; then \
    echo "ROUTED FAIL $(1) $(2): constraints that match nothing" | tee -a $(9)/$(1)_$(2).log; status=1; \
  fi; \
  exit $$status

SLICE_ROUTED_DB   = $(SLICE_RESULTS)/6_final.odb
SLICE_ROUTED_SPEF = $(SLICE_DIR)/final/lme_slice.spef
TOP_ROUTED_DB     = $(TOP_RESULTS)/6_final.odb
TOP_ROUTED_SPEF   = $(TOP_DIR)/final/lme_top.spef
TOP_ROUTE_LOG     = $(TOP_LOGS)/5_2_route.log

.PHONY: check-routed-slice check-routed-top check-routed-fails

check-routed-slice: final-slice
	@failed=0; \
	for run in slow:SS fast:FF; do \
	  IFS=: read corner lib <<< "$$run"; \
	  ( $(call CHECK_ROUTED,lme_slice,$${corner},$${lib},$(SLICE_ROUTED_DB),$(SLICE_ROUTED_SPEF),$(SLICE_SDC),$(SLICE_ROUTE_LOG),,$(CHECK_DIR)/routed,) ) || failed=1; \
	done; \
	exit $$failed

check-routed-top: final-top
	@failed=0; \
	for run in slow:SS:$(TOP_SLICE_LIB) fast:FF:$(TOP_SLICE_FAST_LIB); do \
	  IFS=: read corner lib view <<< "$$run"; \
	  ( $(call CHECK_ROUTED,lme_top,$${corner},$${lib},$(TOP_ROUTED_DB),$(TOP_ROUTED_SPEF),$(TOP_SDC),$(TOP_ROUTE_LOG),$${view},$(CHECK_DIR)/routed,) ) || failed=1; \
	done; \
	exit $$failed

# On the routed slice: a constraint that names no port, a net without wires,
# two overlapping macros and a setup miss that signoff/pending does not list
CHECK_ROUTED_CASES = $(CHECK_DIR)/cases/routed

check-routed-fails: final-slice
	@! ( $(call CHECK_ROUTED,lme_slice,slow,SS,$(SLICE_ROUTED_DB),$(SLICE_ROUTED_SPEF),$(CHECK_CASES)/routed_orphan.sdc,$(SLICE_ROUTE_LOG),,$(CHECK_ROUTED_CASES)/orphan,) )
	grep -E '^ROUTED FAIL lme_slice slow: constraints that match nothing' $(CHECK_ROUTED_CASES)/orphan/lme_slice_slow.log
	@! ( $(call CHECK_ROUTED,lme_slice,slow,SS,$(SLICE_ROUTED_DB),$(SLICE_ROUTED_SPEF),$(SLICE_SDC),$(SLICE_ROUTE_LOG),,$(CHECK_ROUTED_CASES)/wire,EDIT=$(CHECK_CASES)/routed_wire_removed.tcl) )
	grep -E '^ROUTED FAIL lme_slice slow: .*1 unrouted nets' $(CHECK_ROUTED_CASES)/wire/lme_slice_slow.log
	@! ( $(call CHECK_ROUTED,lme_slice,slow,SS,$(SLICE_ROUTED_DB),$(SLICE_ROUTED_SPEF),$(SLICE_SDC),$(SLICE_ROUTE_LOG),,$(CHECK_ROUTED_CASES)/macro,EDIT=$(CHECK_CASES)/routed_macro_overlap.tcl) )
	grep -E '^ROUTED FAIL lme_slice slow: .*illegal macro placements' $(CHECK_ROUTED_CASES)/macro/lme_slice_slow.log
	@! ( $(call CHECK_ROUTED,lme_slice,slow,SS,$(SLICE_ROUTED_DB),$(SLICE_ROUTED_SPEF),$(CHECK_CASES)/routed_tight.sdc,$(SLICE_ROUTE_LOG),,$(CHECK_ROUTED_CASES)/tight,) )
	grep -E '^ROUTED FAIL lme_slice slow: setup slack -[0-9.]+ ps, .*not in signoff/pending' $(CHECK_ROUTED_CASES)/tight/lme_slice_slow.log

# =============================================================================
# Own checks on the routed levels
# =============================================================================

# Final DEFs and extracted parasitics of both levels, with the clock trees
# propagated. Utilization and channels are those of the placement, on which
# the outline is sized, so the outline check reads the placed DEFs.
CHECK_ROUTED_SETTINGS = CHECK_DIR=$(BUILD)/checks_routed \
  CHECK_SLICE_DEF=$(SLICE_DIR)/final/lme_slice.def CHECK_TOP_DEF=$(TOP_DIR)/final/lme_top.def \
  CHECK_SLICE_SPEF=$(SLICE_ROUTED_SPEF) CHECK_TOP_SPEF=$(TOP_ROUTED_SPEF) CHECK_CLOCK_TREE=1

.PHONY: checks-routed checks-routed-fails

checks-routed: final-top
	$(MAKE) --no-print-directory -k check-scan check-reset check-flat check-insertion check-vt $(CHECK_ROUTED_SETTINGS)
	$(MAKE) --no-print-directory check-outline

checks-routed-fails: final-top
	$(MAKE) --no-print-directory -k check-scan-fails check-reset-fails check-flat-fails check-insertion-fails \
	  check-vt-fails $(CHECK_ROUTED_SETTINGS)
	$(MAKE) --no-print-directory check-outline-fails
