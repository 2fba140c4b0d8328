# -----------------------------------------------------------------------------
# kit.mk : variant kit of the kit update, built from the platform
# -----------------------------------------------------------------------------

KIT_ECO_DIR      = $(BUILD)/kit_eco
KIT_ECO_GROUPS   = INVBUF_%_220122.lib.gz SIMPLE_%_211120.lib.gz AO_%_211120.lib.gz \
                   OA_%_211120.lib.gz SEQ_%_220123.lib
KIT_ECO_LIB_NAME = $(foreach vt,LVT RVT SLVT,$(foreach group,$(KIT_ECO_GROUPS), \
                     asap7sc7p5t_$(subst %,$(vt)_$(1)_nldm,$(group))))
KIT_ECO_NAMES    = $(foreach corner,SS TT FF,$(call KIT_ECO_LIB_NAME,$(corner)))

# =============================================================================
# Variant views
# =============================================================================

# Cell Liberty of the three corners, for the groups and thresholds that the
# flow reads. The macros' Liberty and the slice's own views are not part of
# the kit update and are read from where they stand.
KIT_ECO_SS_LIBS = $(addprefix $(KIT_ECO_DIR)/lib/,$(call KIT_ECO_LIB_NAME,SS))
KIT_ECO_TT_LIBS = $(addprefix $(KIT_ECO_DIR)/lib/,$(call KIT_ECO_LIB_NAME,TT))
KIT_ECO_FF_LIBS = $(addprefix $(KIT_ECO_DIR)/lib/,$(call KIT_ECO_LIB_NAME,FF))

KIT_ECO_SETRC = $(KIT_ECO_DIR)/setRC.tcl
KIT_ECO_RCX   = $(KIT_ECO_DIR)/rcx_patterns.rules

# Corners SS, TT and FF for a sign-off configuration's include list
KIT_ECO_CORNERS = $(KIT_ECO_DIR)/corners.toml

# Every SLVT flop, latch and clock gate, and every inverter and buffer of
# drive x1 or less in every threshold
KIT_ECO_BANNED = DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL \
                 DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL \
                 INVx1_ASAP7_75t_* INVxp33_ASAP7_75t_* INVxp67_ASAP7_75t_* \
                 HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*

# Wire capacitance of M1 to M7 rises by 10%, M8 and M9 keep theirs.
KIT_ECO_METALS = 1 2 3 4 5 6 7
KIT_ECO_SCALE  = 1.10

# =============================================================================
# Build
# =============================================================================

.PHONY: kit-eco do-kit-eco

KIT_ECO_INPUTS = $(ROOT)/eco/kit_variant.py $(KIT_DIR)/setRC.tcl $(KIT_DIR)/rcx_patterns.rules \
                 $(addprefix $(KIT_DIR)/lib/NLDM/,$(KIT_ECO_NAMES))

# A variant with other settings: $(call KIT_ECO_BUILD,folder,banned,metals,scale)
define KIT_ECO_BUILD
	python3 $(ROOT)/eco/kit_variant.py --platform $(KIT_DIR) --out $(1) \
	  --config-folder $(patsubst $(ROOT)/%,%,$(1)) --libs $(KIT_ECO_NAMES) \
	  --banned $(foreach pattern,$(2),'$(pattern)') --metals $(3) --scale $(4)
endef

kit-eco:
	@$(STAGE) $(KIT_ECO_DIR) "$(KIT_ECO_INPUTS)" \
	  "$(KIT_ECO_BANNED) $(KIT_ECO_METALS) $(KIT_ECO_SCALE)" $(MAKE) --no-print-directory do-kit-eco

do-kit-eco:
	@$(call KIT_ECO_BUILD,$(KIT_ECO_DIR),$(KIT_ECO_BANNED),$(KIT_ECO_METALS),$(KIT_ECO_SCALE))
	@grep -v ' 0 removed' $(KIT_ECO_DIR)/removed_cells.txt | cut -c1-120

# =============================================================================
# Own check
# =============================================================================

.PHONY: check-kit-eco check-kit-eco-fails kit-check-stock do-kit-check-stock kit-bad-variant

KIT_CHECK_DIR       = $(BUILD)/kit_check
KIT_CHECK_SLICE_DEF ?= $(SLICE_DIR)/final/lme_slice.def
KIT_CHECK_TOP_DEF   ?= $(BUILD)/top/final/lme_top.def
KIT_CHECK_SLICE_LEF ?= $(SLICE_DIR)/abstract/lme_slice.lef
KIT_CHECK_LIST      = $(shell $(MAKE) -s --no-print-directory -f $(ROOT)/flow/$(1)/config.mk \
                        --eval 'kit-dont-use:;@echo $$(DONT_USE_CELLS)' kit-dont-use 2>/dev/null)

# The slice routes signals on M2 to M6 and the top reaches M7. No signal
# runs on M1, M8 or M9, whose values the rule check compares directly.
KIT_CHECK_ENV = KIT_DIR=$(KIT_DIR) \
                SLICE_DEF=$(KIT_CHECK_SLICE_DEF) SLICE_LAYERS="M2 M3 M4 M5 M6" \
                SLICE_LEFS="$(SLICE_LEFS)" \
                TOP_DEF=$(KIT_CHECK_TOP_DEF) TOP_LAYERS="M7" \
                TOP_LEFS="$(filter-out $(KIT_DIR)/lef/fakeram%,$(SLICE_LEFS)) $(KIT_CHECK_SLICE_LEF)" \
                STOCK_LIBS="$(addprefix $(KIT_DIR)/lib/NLDM/,$(KIT_ECO_NAMES))" \
                BANNED="$(KIT_ECO_BANNED)" \
                SLICE_LIST="$(call KIT_CHECK_LIST,slice)" TOP_LIST="$(call KIT_CHECK_LIST,top)" \
                METALS="$(KIT_ECO_METALS)" SCALE=$(KIT_ECO_SCALE) TOLERANCE=0.002

kit-check-stock:
	@$(STAGE) $(KIT_CHECK_DIR)/stock "$(KIT_CHECK_SLICE_DEF) $(KIT_CHECK_TOP_DEF) $(KIT_CHECK_SLICE_LEF) \
	  $(KIT_DIR)/rcx_patterns.rules $(ROOT)/eco/check_kit.py $(ROOT)/eco/check_kit.sh $(ROOT)/eco/kit_extract.tcl" \
	  "$$($(OPENROAD) -version)" $(MAKE) --no-print-directory do-kit-check-stock

do-kit-check-stock:
	@$(KIT_CHECK_ENV) $(ROOT)/eco/check_kit.sh stock $(KIT_CHECK_DIR)/stock

check-kit-eco: kit-eco kit-check-stock
	@set -o pipefail; $(KIT_CHECK_ENV) $(ROOT)/eco/check_kit.sh variant $(KIT_ECO_DIR) $(KIT_CHECK_DIR)/stock $(KIT_CHECK_DIR)/variant \
	  2>&1 | tee $(KIT_CHECK_DIR)/variant.log

# Wrong variants that the check must refuse: no rise at all, a rise on M8
# and M9 too, and the x1 inverters left in
KIT_BAD_CASES = scale_none:'^FAIL rules Metal 2 ' \
                scale_top:'^FAIL rules Metal 8 ' \
                inverter_left:'^FAIL .*INVx1_ASAP7_75t_R is usable'

define KIT_BAD_BUILD
	$(if $(filter scale_none,$(1)),$(call KIT_ECO_BUILD,$(2),$(KIT_ECO_BANNED),$(KIT_ECO_METALS),1.0))
	$(if $(filter scale_top,$(1)),$(call KIT_ECO_BUILD,$(2),$(KIT_ECO_BANNED),$(KIT_ECO_METALS) 8 9,$(KIT_ECO_SCALE)))
	$(if $(filter inverter_left,$(1)),$(call KIT_ECO_BUILD,$(2),$(filter-out INVx1_%,$(KIT_ECO_BANNED)),$(KIT_ECO_METALS),$(KIT_ECO_SCALE)))
endef

check-kit-eco-fails: kit-check-stock
	@for case in $(KIT_BAD_CASES); do \
	  name=$${case%%:*}; \
	  $(MAKE) --no-print-directory kit-bad-variant KIT_BAD=$$name > /dev/null || exit 1; \
	  if $(KIT_CHECK_ENV) $(ROOT)/eco/check_kit.sh variant $(KIT_CHECK_DIR)/bad_$$name/kit $(KIT_CHECK_DIR)/stock \
	       $(KIT_CHECK_DIR)/bad_$$name > $(KIT_CHECK_DIR)/bad_$$name.log 2>&1; then \
	    echo "check passed the bad variant $$name"; exit 1; \
	  fi; \
	  grep -m 3 -E "$${case#*:}" $(KIT_CHECK_DIR)/bad_$$name.log || { echo "$$name failed for another reason"; exit 1; }; \
	  grep -c '^FAIL' $(KIT_CHECK_DIR)/bad_$$name.log | sed "s/^/$$name: failures /"; \
	done

kit-bad-variant:
	rm -rf $(KIT_CHECK_DIR)/bad_$(KIT_BAD)
	$(call KIT_BAD_BUILD,$(KIT_BAD),$(KIT_CHECK_DIR)/bad_$(KIT_BAD)/kit)
