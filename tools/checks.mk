# -----------------------------------------------------------------------------
# checks.mk : simulator and layout command lines of the own checks
# -----------------------------------------------------------------------------

POPPY ?= poppy

# =============================================================================
# Simulation
# =============================================================================

# Four-state gate-level run without specify blocks, which ends in the
# simulator's exit status:
# $(call CHECK_SIM_RUN,testbench top,source list files,sources,plusargs,log)
# The build cache lies beside the log, so each run keeps its own.
CHECK_SIM_RUN = timeout 1800 $(POPPY) sim -nospecify --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
                --cache $(dir $(5))sim_cache $(addprefix -f ,$(2)) $(3) --top $(1) $(4) > $(5) 2>&1

# =============================================================================
# Layout and timing
# =============================================================================

# One OpenROAD script in batch, with the checks' own thread count
CHECK_LAYOUT_RUN = $(PNR_EXE) -no_init -no_splash -threads $(CHECK_THREADS) -exit
