# -----------------------------------------------------------------------------
# eco.mk : kit-update ECO of the routed slice and top
# -----------------------------------------------------------------------------

ECO_DIR     = $(BUILD)/eco
ECO_SCRIPTS = $(ROOT)/eco

ECO_MACRO_LIBS = $(foreach macro,$(SLICE_MACROS),$(KIT_DIR)/lib/NLDM/$(macro).lib)
ECO_FILL_CELLS = $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
ECO_KIT_FILES  = $(KIT_ECO_SS_LIBS) $(KIT_ECO_FF_LIBS) $(KIT_ECO_SETRC) $(KIT_ECO_RCX)
ECO_STEPS      = $(ECO_SCRIPTS)/load.tcl

# Routing layers of a level from its flow settings: bottom, top, clock bottom
ECO_LAYERS = $(foreach name,MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER, \
               $(shell sed -n 's/^export $(name) *= *//p' $(1)))

# =============================================================================
# Margins
# =============================================================================

# In ps. Setup is repaired below 10 ps, well over the 1 to 2 ps between this
# extraction and sign-off's on the slice. Hold is repaired below 10 ps in the
# slice, because flat timing can read a slice's hold 4 to 6 ps worse than the
# slice alone, and below 5 ps at the top.
ECO_SETUP_MARGIN       = 10
ECO_SLICE_HOLD_MARGIN  = 10
ECO_TOP_HOLD_MARGIN    = 5
ECO_SLEW_MARGIN        = 10
ECO_CAP_MARGIN         = 10

# Clock-path slew limit of a level's functional constraints, in ps
ECO_CLOCK_SLEW = $(shell sed -n 's/^set_max_transition -clock_path \([0-9.]*\).*/\1/p' $(1))

# =============================================================================
# Steps
# =============================================================================

# One step of a level, from the database of the step before:
# $(call ECO_STEP,level folder,settings,script,database in,database out)
# The log of the step lies in the level's logs folder.
define ECO_STEP
	@mkdir -p $(1)/logs
	@echo "eco: $(3) of $(notdir $(1)) into $(5)"
	@$(2) ECO_DB=$(4) ECO_DB_OUT=$(5) $(LAYOUT_RUN) $(ECO_SCRIPTS)/$(3).tcl \
	  > $(1)/logs/$(3).log 2>&1 || { tail -20 $(1)/logs/$(3).log; exit 1; }
	@grep -h 'ECO-000[1-6]' $(1)/logs/$(3).log | sed 's/^\[[A-Z]* ECO-[0-9]*\] /  /' || true
endef

# The GDS merged as the flow merges it, with the .lyt written beside the
# level's own results folder so that its LEF paths hold:
# $(call ECO_GDS,layout make,level folder,design)
define ECO_GDS
	mkdir -p $(2)/orfs/results/asap7/$(3)/base $(2)/orfs/logs/asap7/$(3)/base
	cp $(2)/final/$(3).def $(2)/orfs/results/asap7/$(3)/base/6_final.def
	$(1) WORK_HOME=$(2)/orfs do-gds > $(2)/logs/gds.log 2>&1 || { tail -20 $(2)/logs/gds.log; exit 1; }
	cp $(2)/orfs/results/asap7/$(3)/base/6_final.gds $(2)/final/$(3).gds
endef

.PHONY: eco-slice eco-slice-views eco-top eco-gds eco-changes do-eco-step do-eco-final do-eco-slice-views

# Each step is a stage of the flow's kind (flow/stage.sh): it is redone when
# the content of its inputs or its settings change, not their dates. A step's
# inputs are the key of the step before, its script and the files that it
# reads; its settings are the level's margins and names without their paths,
# so that another checkout of the same files finds its steps current.
# $(call ECO_STAGE,level,step,inputs,target and variables)
define ECO_STAGE
	@$(STAGE) $(ECO_$(1))/stages/$(2) "$(3) $(ECO_STEPS) $(ECO_SCRIPTS)/$(2).tcl" "$(ECO_$(1)_KEY)" \
	  $(MAKE) --no-print-directory $(4)
endef

# One step of the level ECO_LEVEL (SLICE or TOP), from ECO_IN into ECO_OUT
do-eco-step:
	$(call ECO_STEP,$(ECO_$(ECO_LEVEL)),$(ECO_$(ECO_LEVEL)_SETTINGS),$(ECO_STEP_NAME),$(ECO_IN),$(ECO_OUT))

# The last step writes the final files and the GDS
do-eco-final:
	$(call ECO_STEP,$(ECO_$(ECO_LEVEL)),$(ECO_$(ECO_LEVEL)_SETTINGS),final,$(ECO_$(ECO_LEVEL))/3_route.odb,)
	@test ! -s $(ECO_$(ECO_LEVEL))/reports/electrical.txt || { cat $(ECO_$(ECO_LEVEL))/reports/electrical.txt; exit 1; }
	$(call ECO_GDS,$(ECO_$(ECO_LEVEL)_LAYOUT),$(ECO_$(ECO_LEVEL)),$(ECO_$(ECO_LEVEL)_DESIGN))

# Steps two and three of a level
define ECO_MIDDLE_STAGES
	$(call ECO_STAGE,$(1),repair,$(ECO_$(1))/stages/swap/inputs.sha256,do-eco-step ECO_LEVEL=$(1) ECO_STEP_NAME=repair ECO_IN=$(ECO_$(1))/1_swap.odb ECO_OUT=$(ECO_$(1))/2_repair.odb)
	$(call ECO_STAGE,$(1),route,$(ECO_$(1))/stages/repair/inputs.sha256,do-eco-step ECO_LEVEL=$(1) ECO_STEP_NAME=route ECO_IN=$(ECO_$(1))/2_repair.odb ECO_OUT=$(ECO_$(1))/3_route.odb)
	$(call ECO_STAGE,$(1),final,$(ECO_$(1))/stages/route/inputs.sha256,do-eco-final ECO_LEVEL=$(1))
endef

# Margins and names of a level's key
ECO_KEY = $(STAGE_SETTINGS) setup=$(ECO_SETUP_MARGIN) hold=$(1) slew=$(ECO_SLEW_MARGIN) \
          cap=$(ECO_CAP_MARGIN) clock_slew=$(2) layers=$(3) banned=$(KIT_ECO_BANNED) fill=$(ECO_FILL_CELLS)

# =============================================================================
# Slice
# =============================================================================

ECO_SLICE       = $(ECO_DIR)/slice
ECO_SLICE_START = $(SLICE_RESULTS)/6_final.odb
ECO_SLICE_FINAL = $(ECO_SLICE)/final/lme_slice
ECO_SLICE_DESIGN = lme_slice
ECO_SLICE_LAYOUT = $(LAYOUT_MAKE) DESIGN_CONFIG=$(SLICE_CONFIG)
ECO_SLICE_SDCS  = $(ROOT)/constraints/lme_slice_func.sdc $(ROOT)/constraints/lme_slice_shift.sdc

ECO_SLICE_SETTINGS = ECO_SLOW_LIBS="$(KIT_ECO_SS_LIBS) $(ECO_MACRO_LIBS)" \
  ECO_FAST_LIBS="$(KIT_ECO_FF_LIBS) $(ECO_MACRO_LIBS)" \
  ECO_FUNC_SDC=$(word 1,$(ECO_SLICE_SDCS)) ECO_SHIFT_SDC=$(word 2,$(ECO_SLICE_SDCS)) \
  ECO_SETRC=$(KIT_ECO_SETRC) ECO_RCX=$(KIT_ECO_RCX) ECO_BANNED="$(KIT_ECO_BANNED)" \
  ECO_LAYERS="$(call ECO_LAYERS,$(SLICE_CONFIG))" ECO_REPORTS=$(ECO_SLICE)/reports \
  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_SLICE_HOLD_MARGIN) \
  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
  ECO_CLOCK_SLEW=$(call ECO_CLOCK_SLEW,$(word 1,$(ECO_SLICE_SDCS))) \
  ECO_FILL_CELLS="$(ECO_FILL_CELLS)" ECO_FINAL=$(ECO_SLICE_FINAL)

ECO_SLICE_KEY = $(call ECO_KEY,$(ECO_SLICE_HOLD_MARGIN),$(call ECO_CLOCK_SLEW,$(word 1,$(ECO_SLICE_SDCS))),$(call ECO_LAYERS,$(SLICE_CONFIG)))

# The variant kit is brought up to date first, apart, so that an unchanged
# kit redoes no step.
eco-slice: final-slice
	@$(MAKE) --no-print-directory kit-eco
	$(call ECO_STAGE,SLICE,swap,$(SLICE_DIR)/final/inputs.sha256 $(KIT_ECO_DIR)/inputs.sha256 $(ECO_SLICE_SDCS) $(ECO_MACRO_LIBS),do-eco-step ECO_LEVEL=SLICE ECO_STEP_NAME=swap ECO_IN=$(ECO_SLICE_START) ECO_OUT=$(ECO_SLICE)/1_swap.odb)
	$(call ECO_MIDDLE_STAGES,SLICE)
	@cat $(ECO_SLICE)/reports/banned.txt | tail -1
	@paste $(ECO_SLICE)/reports/before.txt $(ECO_SLICE)/reports/after.txt | awk 'NR == 1 {print "scene check before after"} NR > 1 {print $$1, $$2, $$3, $$7}'

# =============================================================================
# Slice views
# =============================================================================

# Abstract and one timing view a corner, each corner in a session of its own
# and from constraints without set_driving_cell, as the flow writes them
ECO_VIEWS = $(ECO_SLICE)/abstract

# $(call ECO_SLICE_VIEW,corner,variant Liberty)
define ECO_SLICE_VIEW
	VIEW_CORNER=$(1) VIEW_LIBS="$(2) $(ECO_MACRO_LIBS)" \
	VIEW_DB=$(ECO_SLICE_FINAL).odb VIEW_SPEF=$(ECO_SLICE_FINAL).spef VIEW_TREE=1 \
	VIEW_SDC=$(ECO_VIEWS)/views.sdc VIEW_DIR=$(ECO_VIEWS) PLATFORM_DIR=$(KIT_DIR) \
	$(LAYOUT_RUN) $(ROOT)/flow/views.tcl > $(ECO_VIEWS)/$(1).log 2>&1 \
	  || { tail -20 $(ECO_VIEWS)/$(1).log; exit 1; }
endef

eco-slice-views: eco-slice
	@$(STAGE) $(ECO_SLICE)/stages/views "$(ECO_SLICE)/stages/final/inputs.sha256 $(ROOT)/flow/views.tcl $(word 1,$(ECO_SLICE_SDCS))" \
	  "$(STAGE_SETTINGS)" $(MAKE) --no-print-directory do-eco-slice-views

do-eco-slice-views:
	mkdir -p $(ECO_VIEWS)
	sed '/set_driving_cell/d' $(word 1,$(ECO_SLICE_SDCS)) > $(ECO_VIEWS)/views.sdc
	$(call ECO_SLICE_VIEW,slow,$(KIT_ECO_SS_LIBS))
	$(call ECO_SLICE_VIEW,typical,$(KIT_ECO_TT_LIBS))
	$(call ECO_SLICE_VIEW,fast,$(KIT_ECO_FF_LIBS))
	@ls $(ECO_VIEWS)/lme_slice.lef $(ECO_VIEWS)/lme_slice_{slow,typical,fast}.lib

# =============================================================================
# Top
# =============================================================================

ECO_TOP       = $(ECO_DIR)/top
ECO_TOP_START = $(TOP_RESULTS)/6_final.odb
ECO_TOP_FINAL = $(ECO_TOP)/final/lme_top
ECO_TOP_DESIGN = lme_top
ECO_TOP_SDCS  = $(ROOT)/constraints/lme_top_func.sdc $(ROOT)/constraints/lme_top_shift.sdc

ECO_TOP_SETTINGS = ECO_SLOW_LIBS="$(KIT_ECO_SS_LIBS) $(ECO_VIEWS)/lme_slice_slow.lib" \
  ECO_FAST_LIBS="$(KIT_ECO_FF_LIBS) $(ECO_VIEWS)/lme_slice_fast.lib" \
  ECO_FUNC_SDC=$(word 1,$(ECO_TOP_SDCS)) ECO_SHIFT_SDC=$(word 2,$(ECO_TOP_SDCS)) \
  ECO_SETRC=$(KIT_ECO_SETRC) ECO_RCX=$(KIT_ECO_RCX) ECO_BANNED="$(KIT_ECO_BANNED)" \
  ECO_LAYERS="$(call ECO_LAYERS,$(TOP_CONFIG))" ECO_REPORTS=$(ECO_TOP)/reports \
  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_TOP_HOLD_MARGIN) \
  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
  ECO_CLOCK_SLEW=$(call ECO_CLOCK_SLEW,$(word 1,$(ECO_TOP_SDCS))) \
  ECO_FILL_CELLS="$(ECO_FILL_CELLS)" ECO_FINAL=$(ECO_TOP_FINAL)

ECO_TOP_KEY = $(call ECO_KEY,$(ECO_TOP_HOLD_MARGIN),$(call ECO_CLOCK_SLEW,$(word 1,$(ECO_TOP_SDCS))),$(call ECO_LAYERS,$(TOP_CONFIG)))

# The slice's new abstract replaces the frozen one in the GDS merge and the
# outline, which stay the same because the slice keeps its pins and size.
ECO_TOP_LAYOUT = $(LAYOUT_MAKE) DESIGN_CONFIG=$(TOP_CONFIG) SYNTH_NETLIST_FILES=$(TOP_NETLIST) \
                 TOP_SLICE_LEF=$(ECO_VIEWS)/lme_slice.lef TOP_SLICE_LIB=$(ECO_VIEWS)/lme_slice_slow.lib \
                 TOP_SLICE_FAST_LIB=$(ECO_VIEWS)/lme_slice_fast.lib TOP_SLICE_GDS=$(ECO_SLICE_FINAL).gds

# The slice's views stage stands for its final files and GDS, which it follows.
eco-top: eco-slice-views final-top
	$(call ECO_STAGE,TOP,swap,$(TOP_DIR)/final/inputs.sha256 $(ECO_SLICE)/stages/views/inputs.sha256 $(KIT_ECO_DIR)/inputs.sha256 $(ECO_TOP_SDCS),do-eco-step ECO_LEVEL=TOP ECO_STEP_NAME=swap ECO_IN=$(ECO_TOP_START) ECO_OUT=$(ECO_TOP)/1_swap.odb)
	$(call ECO_MIDDLE_STAGES,TOP)
	@cat $(ECO_TOP)/reports/banned.txt | tail -1
	@paste $(ECO_TOP)/reports/before.txt $(ECO_TOP)/reports/after.txt | awk 'NR == 1 {print "scene check before after"} NR > 1 {print $$1, $$2, $$3, $$7}'

# =============================================================================
# GDS and changes
# =============================================================================

# Both levels before and after the ECO. The frozen ones are those of the
# flow's final stages (final-slice, final-top), which the ECO only reads.
eco-gds: eco-top final-slice final-top
	@ls -l $(SLICE_DIR)/final/lme_slice.gds $(TOP_DIR)/final/lme_top.gds $(ECO_SLICE_FINAL).gds $(ECO_TOP_FINAL).gds

# Cells added, resized and moved, nets routed again, and slack before and
# after in each mode and corner, of each level that the ECO has reached
eco-changes:
	python3 $(ECO_SCRIPTS)/changes.py --out $(ECO_DIR)/changes.txt \
	  $(if $(wildcard $(ECO_SLICE_FINAL).def),--level lme_slice:$(SLICE_DIR)/final/lme_slice.def:$(ECO_SLICE_FINAL).def:$(ECO_SLICE)/reports) \
	  $(if $(wildcard $(ECO_TOP_FINAL).def),--level lme_top:$(TOP_DIR)/final/lme_top.def:$(ECO_TOP_FINAL).def:$(ECO_TOP)/reports)
	@cat $(ECO_DIR)/changes.txt

# =============================================================================
# Own checks on the ECO layouts
# =============================================================================

# The project's checks, run on both levels' ECO layouts with the variant
# Liberty, the slice's ECO views and the ECO's own extraction. The checks
# name the corner by a shell variable, so the variant files of a corner are
# named from the SS ones.
ECO_CHECK_LIBS = $(foreach file,$(KIT_ECO_SS_LIBS),$(subst _SS_,_$(1)_,$(file))) $(ECO_MACRO_LIBS)
ECO_CHECK_DIR  = $(BUILD)/checks_routed_eco
ECO_CHECK_SETTINGS = CHECK_DIR=$(ECO_CHECK_DIR) \
  CHECK_SLICE_DEF=$(ECO_SLICE_FINAL).def CHECK_TOP_DEF=$(ECO_TOP_FINAL).def \
  CHECK_SLICE_SPEF=$(ECO_SLICE_FINAL).spef CHECK_TOP_SPEF=$(ECO_TOP_FINAL).spef CHECK_CLOCK_TREE=1 \
  CHECK_SLICE_LEF=$(ECO_VIEWS)/lme_slice.lef CHECK_SLICE_LIB=$(ECO_VIEWS)/lme_slice_slow.lib \
  'CHECK_LIBS=$$(call ECO_CHECK_LIBS,$$(1))'

.PHONY: checks-routed-eco check-banned-eco check-banned-fails check-routed-eco-slice check-routed-eco-top \
        check-grid-drop-eco

# The ECO keeps the outline, which is sized on the placed levels, so the
# outline check reads the placed DEFs, as after routing.
checks-routed-eco: eco-top
	$(MAKE) --no-print-directory -k check-scan check-reset check-flat check-insertion check-vt \
	  check-banned-eco check-routed-eco-slice check-routed-eco-top $(ECO_CHECK_SETTINGS)
	$(MAKE) --no-print-directory check-outline

# No banned cell in either level's netlist, nor in the top linked flat with
# its six slices
check-banned-eco:
	@python3 $(CHECK_FLOW)/banned_cells.py --netlist lme_slice=$(ECO_SLICE_FINAL).v \
	  --netlist lme_top=$(ECO_TOP_FINAL).v --top lme_top --patterns "$(KIT_ECO_BANNED)"

# A slice of two flops, one of them SLVT
check-banned-fails:
	mkdir -p $(ECO_CHECK_DIR)/cases
	! python3 $(CHECK_FLOW)/banned_cells.py --netlist lme_slice=$(CHECK_CASES)/banned_slvt_flop.v \
	  --patterns "$(KIT_ECO_BANNED)" > $(ECO_CHECK_DIR)/cases/banned_slvt_flop.log 2>&1
	grep '^banned: FAIL lme_slice holds 1 of DFFHQNx1_ASAP7_75t_SL' $(ECO_CHECK_DIR)/cases/banned_slvt_flop.log

# The routed-layout check reads the variant Liberty of each corner
check-routed-eco-slice check-routed-eco-top: CHECK_LIBS = $(call ECO_CHECK_LIBS,$(1))

check-routed-eco-slice:
	@failed=0; \
	for run in slow:SS fast:FF; do \
	  IFS=: read corner lib <<< "$$run"; \
	  ( $(call CHECK_ROUTED,lme_slice,$${corner},$${lib},$(ECO_SLICE_FINAL).odb,$(ECO_SLICE_FINAL).spef,$(SLICE_SDC),$(ECO_SLICE)/logs/route.log,,$(ECO_CHECK_DIR)/routed,) ) || failed=1; \
	done; \
	exit $$failed

check-routed-eco-top:
	@failed=0; \
	for run in slow:SS:$(ECO_VIEWS)/lme_slice_slow.lib fast:FF:$(ECO_VIEWS)/lme_slice_fast.lib; do \
	  IFS=: read corner lib view <<< "$$run"; \
	  ( $(call CHECK_ROUTED,lme_top,$${corner},$${lib},$(ECO_TOP_FINAL).odb,$(ECO_TOP_FINAL).spef,$(TOP_SDC),$(ECO_TOP)/logs/route.log,$${view},$(ECO_CHECK_DIR)/routed,) ) || failed=1; \
	done; \
	exit $$failed

# The own grid-drop check on the ECO top, whose grid is the frozen one, with
# the ECO slice's abstract and the power of the ECO top's sign-off
check-grid-drop-eco:
	@$(MAKE) --no-print-directory check-grid-drop CHECK_DIR=$(ECO_CHECK_DIR) \
	  GRID_DROP_DEF=$(ECO_TOP_FINAL).def GRID_DROP_LEF=$(ECO_VIEWS)/lme_slice.lef \
	  GRID_DROP_CONFIG=$(ROOT)/signoff/lme_top_eco.toml \
	  GRID_DROP_POWER="--report $(BUILD)/signoff/lme_top_eco/report.json"

include eco/kit.mk

# =============================================================================
# Sign-off and hand-off
# =============================================================================

# The ECO levels follow the base levels in make signoff and make handoff.
SIGNOFF_LEVELS += lme_slice_eco lme_top_eco

SIGNOFF_BUILD_lme_slice_eco  = eco-slice-views
SIGNOFF_CHECKS_lme_slice_eco = check-routed-eco-slice
SIGNOFF_BUILD_lme_top_eco    = eco-top

# The slice's ECO is built before the top, so that its sign-off runs while
# the top builds; each ECO level's sign-off reads its base level's views
# only through its build, and the top ECO's reads the slice ECO's report.
SIGNOFF_BUILD_AFTER_lme_slice_eco = lme_slice
SIGNOFF_BUILD_AFTER_lme_top       = lme_slice_eco
SIGNOFF_BUILD_AFTER_lme_top_eco   = lme_top
SIGNOFF_AFTER_lme_top_eco         = lme_slice_eco

# The slice ECO's sign-off waits for the slice's, so that the two tops'
# sign-offs start about half an hour apart: each times its six scenes at
# once, about 5 GB a scene, which two tops together would not fit.
SIGNOFF_AFTER_lme_slice_eco       = lme_slice
SIGNOFF_CHECKS_lme_top_eco   = checks-routed-eco check-grid-drop-eco

HANDOFF_LEVELS += lme_slice_eco lme_top_eco
