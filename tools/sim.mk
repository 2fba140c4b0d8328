# -----------------------------------------------------------------------------
# sim.mk : bench runs in the Poppy simulator
# -----------------------------------------------------------------------------

POPPY        ?= poppy
POPPY_BUILD  := $(BUILD)/tb/poppy
POPPY_JOBS   ?= $(CHECK_THREADS)
POPPY_SEED   ?= 1

.PHONY: bench-poppy

# the runs and the clock period come from tb/tb.mk
bench-poppy: bench-list
	@mkdir -p $(POPPY_BUILD)/runs
	@cd $(ROOT) && failed=0; \
	for run in $(TB_RUNS); do \
	  args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  log=$(POPPY_BUILD)/runs/$$run.log; \
	  timeout 900 $(POPPY) sim -f $(TB_LIST) --top $(TB_TOP) --seed $(POPPY_SEED) \
	    --threads $(POPPY_JOBS) --build-threads $(POPPY_JOBS) --cache $(POPPY_BUILD)/cache \
	    $$args +period_ns=$(TB_PERIOD) > $$log 2>&1; \
	  verdict=$$(grep -e '^BENCH ' $$log | tail -1); \
	  printf '%-48s %s\n' "$$run" "$${verdict:-no verdict}"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done; \
	echo "runs: $$(echo $(TB_RUNS) | wc -w), failed: $$failed"; \
	[ $$failed -eq 0 ]
