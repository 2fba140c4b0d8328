# -----------------------------------------------------------------------------
# handoff.mk : views of each level for chip integration
# -----------------------------------------------------------------------------

HANDOFF_DIR     = $(BUILD)/handoff
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES   = func shift

# =============================================================================
# Levels
# =============================================================================

# A level names its build targets, its design, the stem of its final files
# (GDS, netlist, SPEF) and either the folder of its LEF and timing views or
# the database that they are written from, with the Liberty of a corner and
# the kit folder whose setRC.tcl the session sources. The ECO levels join
# with HANDOFF_LEVELS += lme_slice_eco lme_top_eco once their targets exist.
HANDOFF_LEVELS = lme_slice lme_top

HANDOFF_BUILD_lme_slice  = final-slice abstract-slice
HANDOFF_DESIGN_lme_slice = lme_slice
HANDOFF_FINAL_lme_slice  = $(SLICE_DIR)/final/lme_slice
HANDOFF_VIEWS_lme_slice  = $(SLICE_DIR)/abstract

HANDOFF_BUILD_lme_top  = final-top
HANDOFF_DESIGN_lme_top = lme_top
HANDOFF_FINAL_lme_top  = $(TOP_DIR)/final/lme_top
HANDOFF_DB_lme_top     = $(TOP_RESULTS)/6_final.odb
HANDOFF_KIT_lme_top    = $(KIT_DIR)
HANDOFF_LIBS_lme_top   = $(filter-out $(foreach macro,$(SLICE_MACROS),%/$(macro).lib),$(call SLICE_CORNER_LIBS,$(2))) \
                         $(TOP_SLICE_VIEWS)/lme_slice_$(1).lib

HANDOFF_BUILD_lme_slice_eco  = eco-slice-views
HANDOFF_DESIGN_lme_slice_eco = lme_slice
HANDOFF_FINAL_lme_slice_eco  = $(ECO_SLICE_FINAL)
HANDOFF_VIEWS_lme_slice_eco  = $(ECO_VIEWS)

HANDOFF_BUILD_lme_top_eco  = eco-top
HANDOFF_DESIGN_lme_top_eco = lme_top
HANDOFF_FINAL_lme_top_eco  = $(ECO_TOP_FINAL)
HANDOFF_DB_lme_top_eco     = $(ECO_TOP_FINAL).odb
HANDOFF_KIT_lme_top_eco    = $(KIT_ECO_DIR)
HANDOFF_LIBS_lme_top_eco   = $(KIT_ECO_$(2)_LIBS) $(ECO_VIEWS)/lme_slice_$(1).lib

# Files of the level given as LEVEL
HANDOFF_DESIGN = $(HANDOFF_DESIGN_$(LEVEL))
HANDOFF_FINAL  = $(HANDOFF_FINAL_$(LEVEL))
HANDOFF_OUT    = $(HANDOFF_DIR)/$(LEVEL)
HANDOFF_WORK   = $(HANDOFF_DIR)/work/$(LEVEL)
HANDOFF_VIEWS  = $(or $(HANDOFF_VIEWS_$(LEVEL)),$(HANDOFF_WORK))
HANDOFF_FILES  = $(addprefix $(HANDOFF_OUT)/$(HANDOFF_DESIGN),.gds .lef .v \
                   $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
                   $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

# =============================================================================
# Package
# =============================================================================

.PHONY: handoff handoff-level handoff-views do-handoff-views

# Every level is brought up to date and packaged whole before the manifest is
# written, so a failed level leaves no manifest.
handoff:
	@rm -f $(HANDOFF_DIR)/manifest.txt
	+for level in $(HANDOFF_LEVELS); do $(MAKE) --no-print-directory handoff-level LEVEL=$$level || exit 1; done
	@$(HANDOFF_MANIFEST) > $(HANDOFF_DIR)/manifest.new
	@mv $(HANDOFF_DIR)/manifest.new $(HANDOFF_DIR)/manifest.txt
	@cat $(HANDOFF_DIR)/manifest.txt

# ASAP7 has one set of extraction rules, so the final extraction stands for
# every corner and is written under each corner's name.
handoff-level:
	@test -n "$(HANDOFF_DESIGN)" || { echo "handoff: unknown level '$(LEVEL)'"; exit 1; }
	$(if $(HANDOFF_BUILD_$(LEVEL)),+$(MAKE) --no-print-directory $(HANDOFF_BUILD_$(LEVEL)))
	$(if $(HANDOFF_VIEWS_$(LEVEL)),,+$(MAKE) --no-print-directory handoff-views)
	rm -rf $(HANDOFF_OUT)
	mkdir -p $(HANDOFF_OUT)
	cp $(HANDOFF_FINAL).gds $(HANDOFF_FINAL).v $(HANDOFF_VIEWS)/$(HANDOFF_DESIGN).lef $(HANDOFF_OUT)/
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_VIEWS)/$(HANDOFF_DESIGN)_$$corner.lib $(HANDOFF_OUT)/ || exit 1; \
	  cp $(HANDOFF_FINAL).spef $(HANDOFF_OUT)/$(HANDOFF_DESIGN)_$$corner.spef || exit 1; \
	done
	for mode in $(HANDOFF_MODES); do cp $(ROOT)/constraints/$(HANDOFF_DESIGN)_$$mode.sdc $(HANDOFF_OUT)/ || exit 1; done
	@for file in $(HANDOFF_FILES); do \
	  test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; \
	done
	@test $$(ls $(HANDOFF_OUT) | wc -l) -eq $(words $(HANDOFF_FILES)) || { echo "handoff: unexpected files in $(HANDOFF_OUT)"; exit 1; }
	@echo "handoff: $(LEVEL), $(words $(HANDOFF_FILES)) files in $(HANDOFF_OUT)"

# =============================================================================
# Views of a level without its own
# =============================================================================

# Written as the slice's are, one session a corner from the functional
# constraints without set_driving_cell
define HANDOFF_VIEW
	VIEW_CORNER=$(1) VIEW_LIBS="$(call HANDOFF_LIBS_$(LEVEL),$(1),$(2))" \
	VIEW_DB=$(HANDOFF_DB_$(LEVEL)) VIEW_SPEF=$(HANDOFF_FINAL).spef VIEW_TREE=1 \
	VIEW_SDC=$(HANDOFF_WORK)/views.sdc VIEW_DIR=$(HANDOFF_WORK) PLATFORM_DIR=$(HANDOFF_KIT_$(LEVEL)) \
	$(LAYOUT_RUN) $(ROOT)/flow/views.tcl > $(HANDOFF_WORK)/$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1).log; exit 1; }
endef

HANDOFF_VIEW_INPUTS = $(HANDOFF_DB_$(LEVEL)) $(HANDOFF_FINAL).spef $(ROOT)/constraints/$(HANDOFF_DESIGN)_func.sdc \
                      $(ROOT)/flow/views.tcl $(sort $(call HANDOFF_LIBS_$(LEVEL),slow,SS) \
                      $(call HANDOFF_LIBS_$(LEVEL),typical,TT) $(call HANDOFF_LIBS_$(LEVEL),fast,FF))

handoff-views:
	@$(STAGE) $(HANDOFF_WORK) "$(HANDOFF_VIEW_INPUTS)" "$(STAGE_SETTINGS) $(LEVEL)" \
	  $(MAKE) --no-print-directory do-handoff-views

do-handoff-views:
	sed '/set_driving_cell/d' $(ROOT)/constraints/$(HANDOFF_DESIGN)_func.sdc > $(HANDOFF_WORK)/views.sdc
	$(call HANDOFF_VIEW,slow,SS)
	$(call HANDOFF_VIEW,typical,TT)
	$(call HANDOFF_VIEW,fast,FF)
	@ls $(HANDOFF_WORK)/$(HANDOFF_DESIGN).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(HANDOFF_DESIGN)_$(corner).lib)

# =============================================================================
# Manifest
# =============================================================================

# One line a file: path under the hand-off folder, bytes, SHA-256, content
define HANDOFF_MANIFEST
	cd $(HANDOFF_DIR) && for level in $(HANDOFF_LEVELS); do \
	  for file in $$(ls $$level | sort); do \
	    case $$file in \
	      *.gds)          what="layout, GDS" ;; \
	      *.lef)          what="abstract, LEF" ;; \
	      *.v)            what="routed netlist, without fill and tap cells" ;; \
	      *_slow.lib)     what="timing view, SS, 0.63 V, 100 C" ;; \
	      *_typical.lib)  what="timing view, TT, 0.70 V" ;; \
	      *_fast.lib)     what="timing view, FF, 0.77 V" ;; \
	      *_slow.spef)    what="parasitics, SS (the one extraction)" ;; \
	      *_typical.spef) what="parasitics, TT (the one extraction)" ;; \
	      *_fast.spef)    what="parasitics, FF (the one extraction)" ;; \
	      *_func.sdc)     what="constraints, functional mode" ;; \
	      *_shift.sdc)    what="constraints, scan shift mode" ;; \
	      *)              echo "handoff: no entry for $$level/$$file" >&2; exit 1 ;; \
	    esac; \
	    printf '%-34s %12s  %s  %s\n' $$level/$$file $$(stat -c %s $$level/$$file) \
	      $$(sha256sum $$level/$$file | cut -d' ' -f1) "$$what"; \
	  done; \
	done
endef
