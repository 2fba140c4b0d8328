# -----------------------------------------------------------------------------
# Makefile : Ouessant-LME build, test and sign-off targets
# -----------------------------------------------------------------------------

SHELL      := /bin/bash
ROOT       := $(CURDIR)
BUILD      ?= $(ROOT)/build

# =============================================================================
# Thread counts
# =============================================================================

# The placer and router give other results at other thread counts, and
# sign-off holds the figures to 2% of the recorded ones, so every synthesis
# and layout run takes this count. It is folded into each stage's hash.
FLOW_THREADS_PINNED := 8
ifneq ($(filter command environment%,$(origin FLOW_THREADS)),)
  ifneq ($(FLOW_THREADS),$(FLOW_THREADS_PINNED))
    $(error FLOW_THREADS is pinned at $(FLOW_THREADS_PINNED); $(FLOW_THREADS) was given)
  endif
endif
FLOW_THREADS := $(FLOW_THREADS_PINNED)

# Older names of the flow's count, refused so that no run goes unpinned
$(foreach name,THREADS TOP_THREADS,$(if $(filter command environment%,$(origin $(name))), \
  $(error $(name) is no longer read; the flow runs at FLOW_THREADS=$(FLOW_THREADS))))

# Checks, simulations and sign-off change no layout and may take any count.
CHECK_THREADS ?= 2
SIGNOFF_JOBS  ?= 4

.PHONY: all help test
all: help

test:
	bash tests/ci.sh

help:
	@echo "make test        bench, lock and early sign-off checks (CI)"
	@echo "make model       protocol and pipeline models"
	@echo "make synth-slice place-slice synth-top place-top"
	@echo "make signoff     every level from a clean checkout (RECORD=1 records the figures,"
	@echo "                 RELEASE=1 signs off the ECO levels with the release bars and runs make handoff)"
	@echo "make counts      placed instances of the routed levels"
	@echo "make handoff     views of every level for chip integration, into build/handoff"
	@echo "make top-picture the routed top from its GDS"
	@echo "make eco-top     kit-update ECO of the slice, its views and the top"

# =============================================================================
# Sign-off
# =============================================================================

# Levels in build order. A level names its build target and its own checks,
# and may name another configuration or more arguments of the run:
#   SIGNOFF_BUILD_<level>   make target that builds it to GDS and views
#   SIGNOFF_CHECKS_<level>  own checks on its routed layout
#   SIGNOFF_CONFIG_<level>  configuration, signoff/<level>.toml by default
#   SIGNOFF_ARGS_<level>    more arguments, such as -D name=value
SIGNOFF_LEVELS = lme_slice lme_top

SIGNOFF_BUILD_lme_slice  = final-slice abstract-slice
SIGNOFF_CHECKS_lme_slice = check-routed-slice
SIGNOFF_BUILD_lme_top    = final-top
SIGNOFF_CHECKS_lme_top   = check-routed-top checks-routed check-grid-drop

SIGNOFF_DIR    = $(BUILD)/signoff
SIGNOFF_CONFIG = $(or $(SIGNOFF_CONFIG_$(LEVEL)),signoff/$(LEVEL).toml)

.PHONY: signoff signoff-level signoff-summary signoff-handoff

# A failed sign-off or check does not stop the next level, so that one run
# shows every miss. A failed build does.
#
# The layouts are built one at a time, in the order that SIGNOFF_BUILD_AFTER
# gives, each run at FLOW_THREADS. A level's sign-off starts once its own
# build has ended and the level whose report it reads (SIGNOFF_AFTER) is
# signed off. The build chain and the sign-offs share SIGNOFF_LANES make
# jobs, so that once the layouts are built that many sign-offs run side by
# side, each with SIGNOFF_JOBS jobs.
SIGNOFF_LANES ?= 2

# RELEASE=1 runs the levels of SIGNOFF_RELEASE_LEVELS with the release bars,
# under which an item on the pending list fails, and then packages the
# hand-off views of every level from the same build (make handoff). A release compares its
# figures with runs/signoff.csv and records none, so RECORD=1 then records
# the other levels only.
SIGNOFF_RELEASE_LEVELS = lme_slice_eco lme_top_eco
SIGNOFF_RELEASED = $(and $(filter 1,$(RELEASE)),$(filter $(LEVEL),$(SIGNOFF_RELEASE_LEVELS)))
SIGNOFF_AFTER_lme_top       = lme_slice
SIGNOFF_BUILD_AFTER_lme_top = lme_slice

signoff:
	@test "$(abspath $(BUILD))" = "$(ROOT)/build" || { echo "the sign-off configurations read build/, not $(BUILD)"; exit 1; }
	@mkdir -p $(SIGNOFF_DIR)
	+$(MAKE) --no-print-directory -j$(SIGNOFF_LANES) $(addprefix signoff-run-,$(SIGNOFF_LEVELS))
	$(if $(filter 1,$(RELEASE)),+$(MAKE) --no-print-directory signoff-handoff)
	+@$(MAKE) --no-print-directory signoff-summary

# The hand-off views of a release, from the same build. A rule of its own,
# since a comma in the text of $(if) would end its branch.
signoff-handoff:
	+@$(MAKE) --no-print-directory handoff > $(SIGNOFF_DIR)/handoff.log 2>&1 \
	  && echo "handoff: $$(grep -c . $(BUILD)/handoff/manifest.txt) files in build/handoff/manifest.txt" \
	  || { tail -20 $(SIGNOFF_DIR)/handoff.log; echo "handoff: FAIL"; exit 1; }

# The own checks are called through SIGNOFF_MAKE, which make -n leaves
# alone, so that a dry run writes no status.
SIGNOFF_MAKE = $(MAKE) --no-print-directory -j1

# A level alone: its build, the command with its report, then its own checks.
# Within make signoff the build has already run (SIGNOFF_BUILT=1).
signoff-level:
	@rm -f $(SIGNOFF_DIR)/$(LEVEL).log $(SIGNOFF_DIR)/$(LEVEL)_checks.*
	$(if $(SIGNOFF_BUILT),,+$(MAKE) --no-print-directory -j1 $(SIGNOFF_BUILD_$(LEVEL)))
	@mkdir -p $(SIGNOFF_DIR)
	@echo "signoff: $(LEVEL) started $$(date -u '+%F %T') UTC"
	cd $(ROOT) && $(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/$(LEVEL) \
	  $(if $(SIGNOFF_RELEASED),--release,$(if $(filter 1,$(RECORD)),--record)) \
	  $(SIGNOFF_ARGS_$(LEVEL)) 2>&1 | tee $(SIGNOFF_DIR)/$(LEVEL).log \
	  | grep -E '^(PASS|FAIL|OPEN|ERROR|SIGNOFF) |^ +fail '; true
	$(SIGNOFF_MAKE) -k $(SIGNOFF_CHECKS_$(LEVEL)) > $(SIGNOFF_DIR)/$(LEVEL)_checks.log 2>&1; \
	  echo $$? > $(SIGNOFF_DIR)/$(LEVEL)_checks.status; \
	  grep -E '^[A-Z]+ (PASS|FAIL)|^[a-z_]+: FAIL' $(SIGNOFF_DIR)/$(LEVEL)_checks.log; true
	@echo "signoff: $(LEVEL) ended $$(date -u '+%F %T') UTC"

# One line a level, from the logs that the run left. Only SIGNOFF PASS and
# own checks that ended with status 0 pass.
signoff-summary:
	@failed=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  verdict=$$(grep -E '^SIGNOFF ' $(SIGNOFF_DIR)/$$level.log 2>/dev/null | tail -1); \
	  status=$$(cat $(SIGNOFF_DIR)/$${level}_checks.status 2>/dev/null); \
	  case "$$status" in 0) checks=pass ;; "") checks="not run" ;; *) checks=FAIL ;; esac; \
	  printf '%-14s own checks %-8s %s\n' "$$level" "$$checks" "$${verdict:-no verdict}"; \
	  [[ $$verdict == "SIGNOFF PASS"* && $$checks == pass ]] || failed=$$((failed + 1)); \
	done; \
	echo "levels: $(words $(SIGNOFF_LEVELS)), not signed off: $$failed"; \
	[ $$failed -eq 0 ]

# =============================================================================
# Makefiles
# =============================================================================

include tools/tools.mk
include tools/sim.mk
include tools/checks.mk
include model/model.mk
include tb/tb.mk
include flow/flow.mk
include flow/checks/checks.mk
include flow/handoff.mk
include eco/eco.mk

# =============================================================================
# Sign-off order
# =============================================================================

# Written after the makefiles, which add levels. The builds form one chain,
# each with -j1 inside, and the sign-offs wait for their builds.
define SIGNOFF_ORDER
signoff-build-$(1): $(addprefix signoff-build-,$(SIGNOFF_BUILD_AFTER_$(1)))
	@echo "signoff: build of $(1) started $$$$(date -u '+%F %T') UTC"
	+$$(MAKE) --no-print-directory -j1 $$(SIGNOFF_BUILD_$(1))
	@echo "signoff: build of $(1) ended $$$$(date -u '+%F %T') UTC"

signoff-run-$(1): signoff-build-$(1) $(addprefix signoff-run-,$(SIGNOFF_AFTER_$(1)))
	+$$(MAKE) --no-print-directory -j1 signoff-level LEVEL=$(1) SIGNOFF_BUILT=1 > $$(SIGNOFF_DIR)/$(1).lane.log 2>&1; \
	  status=$$$$?; cat $$(SIGNOFF_DIR)/$(1).lane.log; exit $$$$status

.PHONY: signoff-build-$(1) signoff-run-$(1)
endef
$(foreach level,$(SIGNOFF_LEVELS),$(eval $(call SIGNOFF_ORDER,$(level))))
