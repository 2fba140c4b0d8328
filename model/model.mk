# -----------------------------------------------------------------------------
# model.mk : message and pipeline models, checked with rumur
# -----------------------------------------------------------------------------

MODEL_DIR      = $(BUILD)/model
MODELS        := lme_messages lme_pipeline
MODEL_THREADS := 2
MODEL_SECONDS := 300
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -O2 -mcx16 -pthread

# Fault runs: model, FAULT value, first and last scenario (- for all), and a
# word that the expected counterexample prints.
MODEL_FAULTS := \
  lme_messages:1:-:-:holds \
  lme_messages:2:-:-:stale \
  lme_messages:3:-:-:newest \
  lme_messages:4:-:-:overwrote \
  lme_messages:5:-:-:overwrote \
  lme_messages:6:-:-:stale \
  lme_messages:7:-:-:violated \
  lme_pipeline:1:0:0:differs \
  lme_pipeline:2:1:1:once \
  lme_pipeline:3:2:2:holds \
  lme_pipeline:4:3:3:holds \
  lme_pipeline:5:4:4:violated \
  lme_pipeline:6:6:6:holds \
  lme_pipeline:7:6:6:violated \
  lme_pipeline:8:5:5:violated \
  lme_pipeline:9:4:4:violated \
  lme_pipeline:10:7:7:violated

# Builds and runs $(1).m, leaving $(1).log and the shell variables status,
# states and seconds.
define model_run
rm -f $(1) $(1).c $(1).log; \
status=1; states=-; seconds=-; \
if $(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection off \
     --output $(1).c $(1).m >$(1).gen 2>&1 \
   && $(MODEL_CC) $(MODEL_CFLAGS) -o $(1) $(1).c >>$(1).gen 2>&1; then \
  start=$$(date +%s.%N); \
  timeout $(MODEL_SECONDS) $(1) >$(1).log 2>&1; status=$$?; \
  seconds=$$(awk -v a=$$start -v b=$$(date +%s.%N) 'BEGIN { print b - a }'); \
  states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(1).log | tail -1); \
else \
  cat $(1).gen; \
fi
endef

.PHONY: model model-faults model-tools

model-tools:
	apt-get install -y rumur

$(MODEL_DIR):
	mkdir -p $@

model: | $(MODEL_DIR)
	@command -v $(RUMUR) >/dev/null || { echo "model: rumur is missing, run make model-tools"; exit 1; }
	@failed=0; \
	printf '%-14s %10s %9s  %s\n' model states seconds result; \
	for name in $(MODELS); do \
	  base=$(MODEL_DIR)/$$name; \
	  cp model/$$name.m $$base.m; \
	  $(call model_run,$$base); \
	  if [ "$$status" -eq 0 ] && grep -q 'No error found' $$base.log; then \
	    result=pass; \
	  elif [ "$$status" -eq 124 ]; then \
	    result="FAIL (over $(MODEL_SECONDS) s)"; failed=1; \
	  else \
	    result="FAIL, see $$base.log"; failed=1; \
	  fi; \
	  printf '%-14s %10s %9.2f  %s\n' $$name "$$states" "$$seconds" "$$result"; \
	done; \
	exit $$failed

# A fault copy keeps one scenario and drops the cover properties, which
# that scenario alone cannot reach.
model-faults: | $(MODEL_DIR)
	@command -v $(RUMUR) >/dev/null || { echo "model-faults: rumur is missing, run make model-tools"; exit 1; }
	@mkdir -p $(MODEL_DIR)/faults; \
	missed=0; \
	printf '%-14s %5s %10s %9s  %s\n' model fault states seconds result; \
	for entry in $(MODEL_FAULTS); do \
	  IFS=: read name fault first last word <<< "$$entry"; \
	  base=$(MODEL_DIR)/faults/$${name}_$$fault; \
	  sed -e "s/^  FAULT *: 0;/  FAULT        : $$fault;/" model/$$name.m >$$base.m; \
	  if [ "$$first" != - ]; then \
	    sed -i -e '/^ *cover/d' \
	      -e "s/^  FIRST *: .*;/  FIRST        : $$first;/" \
	      -e "s/^  LAST *: .*;/  LAST         : $$last;/" $$base.m; \
	  fi; \
	  grep -q "^  FAULT *: $$fault;" $$base.m || { echo "$$name: FAULT not set"; missed=1; continue; }; \
	  $(call model_run,$$base); \
	  if [ "$$status" -ne 0 ] && [ "$$status" -ne 124 ] \
	     && sed -n '/error trace\|violated/,$$p' $$base.log | head -4 | grep -q "$$word"; then \
	    result=found; \
	  else \
	    result="MISSED, see $$base.log"; missed=1; \
	  fi; \
	  printf '%-14s %5s %10s %9.2f  %s\n' $$name $$fault "$$states" "$$seconds" "$$result"; \
	done; \
	exit $$missed
