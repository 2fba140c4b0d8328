# -----------------------------------------------------------------------------
# tools.mk : command lines of synthesis, layout and equivalence
# -----------------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SYNTH_EXE ?= gatesyn
PNR_EXE   ?= /usr/local/bin/laypnr
EQUIV_EXE ?= eqcheck

# Folded into every stage's input hash, so a new tool release redoes the stage
TOOL_VERSIONS := $(shell $(SYNTH_EXE) --version 2>&1 | head -1; $(PNR_EXE) --version 2>&1 | head -1)

# =============================================================================
# Synthesis
# =============================================================================

# Environment of tools/synth.tcl: SYNTH_TOP, SYNTH_FILES, SYNTH_PARAMS,
# SYNTH_BLACKBOX, SYNTH_SDC, SYNTH_LIBS, SYNTH_OUT. The thread count is the
# flow's own.
SYNTH_RUN = SYNTH_THREADS=$(FLOW_THREADS) $(SYNTH_EXE) $(ROOT)/tools/synth.tcl

# Cell count, area and estimated slack from a synthesis log:
# $(call SYNTH_SUMMARY,log)
SYNTH_SUMMARY = grep -E '\[FLOW-040\]' $(1)

# =============================================================================
# Layout
# =============================================================================

# The stock flow's make, run with the team's layout tool. Hooks and settings
# come from the level's own config.mk.
LAYOUT_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS)

# One layout script run in batch, for reports and views
LAYOUT_RUN = $(PNR_EXE) -no_init -no_splash -threads $(FLOW_THREADS) -exit

# =============================================================================
# Equivalence
# =============================================================================

EQUIV_RUN = $(EQUIV_EXE) --config

comma := ,
empty :=
space := $(empty) $(empty)

# Proof of a laid-out netlist against the RTL, in a fresh folder:
# $(call EQUIV_NETLIST,folder,top,RTL files,NAME=VALUE parameters,netlist,
#         synthesis stages,Liberty files,black boxes,second clock)
# The scan chains exist only in the layout, so scan_out leaves both designs
# and scan_en is held at 0. With a second clock the checker's control rule
# is off, so the crossings between the two are left to their own check. The
# checker refuses inputs in its own folder and paths through a link, so it
# runs in the real folder with the inputs below.
define EQUIV_NETLIST
	rm -rf $(1)
	mkdir -p $(1)/in
	$(SYNTH_EXE) ref --top $(2) $(foreach parameter,$(4),-G $(parameter)) \
	  $(foreach lib,$(7),--lib $(lib)) $(foreach box,$(8),--blackbox $(box)) --remove-port scan_out \
	  --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1
	perl -0pe 's/^    scan_out,\n//m; s/,\n    scan_out\);/);/; s/^ output (.*) scan_out;/ wire $$1 scan_out;/m' $(5) > $(1)/in/net.v
	cp -r $(6) $(1)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(2)'" \
	  "verilog_design2_top: '$(2)'" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(7)))]" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: [$(subst $(space),$(comma)$(space),$(patsubst %,'%',clk $(9)))]" \
	  $(if $(9),"control_rule: off") \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(CHECK_THREADS)" \
	  "budget_wall_s: 1800" \
	  "report_json: 'report.json'" \
	  "log_file: 'equiv.log'" > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIV_RUN) job.yaml > run.log 2>&1 || { tail -3 run.log; exit 1; }
	@grep -o 'Verdict: [A-Z-]* (exit [0-9])' $(1)/run.log
endef
