# -----------------------------------------------------------------------------
# tb.mk : top-level bench build and runs in Verilator
# -----------------------------------------------------------------------------

TB_TOP     := lme_tb
TB_LIST    := tb/bench.f
TB_BUILD   := $(BUILD)/tb/verilator
TB_LOGS    := $(BUILD)/tb/runs
TB_JOBS    ?= 3
TB_PERIOD  := 0.909

# one entry a run, as sign-off names it: plusargs joined by commas
TB_RUNS    := test=workload test=random_keys test=mixed test=r1_races \
              test=held_bresp test=mem_errors \
              test=resets test=drain_reset test=bulk_writes test=latency \
              test=registers test=directed

TB_SOURCES  = $(shell grep -v -e '^//' -e '^$$' $(ROOT)/$(TB_LIST) 2>/dev/null)

.PHONY: bench-verilator bench-build bench-list

# every RTL file must be in the list, or the bench would run without it
bench-list:
	@cd $(ROOT) && missing=0; \
	for file in rtl/*.sv; do \
	  grep -qx "$$file" $(TB_LIST) || { echo "$(TB_LIST) lacks $$file"; missing=1; }; \
	done; \
	for file in $$(grep -v -e '^//' -e '^$$' $(TB_LIST)); do \
	  [ -f "$$file" ] || { echo "$(TB_LIST) names missing $$file"; missing=1; }; \
	done; \
	exit $$missing

bench-build: bench-list $(TB_BUILD)/V$(TB_TOP)

$(TB_BUILD)/V$(TB_TOP): $(addprefix $(ROOT)/,$(TB_SOURCES)) $(ROOT)/$(TB_LIST)
	@mkdir -p $(TB_BUILD)
	cd $(ROOT) && verilator --binary --timing -j $(TB_JOBS) --top-module $(TB_TOP) \
	  -f $(TB_LIST) -Wno-fatal -Wno-lint -Wno-style --Mdir $(TB_BUILD) > $(TB_BUILD)/build.log 2>&1 \
	  || { tail -30 $(TB_BUILD)/build.log; exit 1; }

# each run from the project root, like sign-off; the verdict is the last line
bench-verilator: bench-build
	@mkdir -p $(TB_LOGS)
	@cd $(ROOT) && failed=0; total=0; \
	for run in $(TB_RUNS); do \
	  args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  log=$(TB_LOGS)/$$run.log; \
	  timeout 600 $(TB_BUILD)/V$(TB_TOP) $$args +period_ns=$(TB_PERIOD) > $$log 2>&1; \
	  verdict=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | grep -v '^\s*$$' | tail -1); \
	  seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
	  total=$$(awk -v a=$$total -v b=$${seconds:-0} 'BEGIN { print a + b }'); \
	  printf '%-48s %-12s %6s s  %s\n' "$$run" "$$verdict" "$${seconds:-?}" \
	    "$$(grep '^FIGURE' $$log | grep -v 'FIGURE cycles' | sed 's/FIGURE //' | tr '\n' ' ')"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done; \
	echo "runs: $$(echo $(TB_RUNS) | wc -w), failed: $$failed, simulation time: $$total s"; \
	[ $$failed -eq 0 ]

# -----------------------------------------------------------------------------
# Mutant proofs
# -----------------------------------------------------------------------------

PROOF_DIR  := $(BUILD)/tb/proofs
PROOFS     := insert_free_slot miss_fill_buffer ingress_rq_rows insert_placed

.PHONY: mutant-proofs

# the jobs name their files relative to tb/proofs
mutant-proofs:
	@mkdir -p $(PROOF_DIR)
	@cd $(ROOT)/tb/proofs && failed=0; \
	for proof in $(PROOFS); do \
	  sby -f $$proof.sby -d $(PROOF_DIR)/$$proof > $(PROOF_DIR)/$$proof.log 2>&1; \
	  verdict=$$(grep -o 'DONE (.*' $(PROOF_DIR)/$$proof.log | tail -1); \
	  printf '%-20s %s\n' "$$proof" "$${verdict:-no verdict}"; \
	  case "$$verdict" in "DONE (PASS"*) ;; *) failed=$$((failed + 1)) ;; esac; \
	done; \
	echo "proofs: $(words $(PROOFS)), failed: $$failed"; \
	[ $$failed -eq 0 ]
