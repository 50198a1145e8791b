# Murphi models of the flow protocol and the slice pipeline (outside CI)

MODEL_SRC     := model/murphi
MODEL_BUILD   := $(or $(BUILD),build)/model
MODEL_NAMES   := flow_protocol slice_pipeline
MODEL_THREADS := 2
MODEL_SECONDS := 300
MODEL_CC      ?= cc

MODEL_BINS := $(MODEL_NAMES:%=$(MODEL_BUILD)/%)

.PHONY: model

# The model checker comes from Debian's package rumur
.PHONY: model-tools
model-tools:
	@command -v rumur >/dev/null || { apt-get update -q && apt-get install -y -q rumur; }

$(MODEL_BUILD)/%.c: $(MODEL_SRC)/%.m | model-tools
	@mkdir -p $(@D)
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# The models run one after the other so that the thread count holds. A
# model passes only when its checker exits cleanly and says so.
model: $(MODEL_BINS)
	@failed=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name > $$log 2>&1; \
	  rc=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -E '^[[:space:]]+[0-9]+ states,' $$log | tail -n 1 | sed 's/^[[:space:]]*//'); \
	  if [ $$rc -eq 124 ]; then \
	    echo "model $$name: FAIL, stopped after $(MODEL_SECONDS) s, see $$log"; failed=1; \
	  elif [ $$rc -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    echo "model $$name: FAIL (exit $$rc), see $$log"; failed=1; \
	  else \
	    echo "model $$name: pass, $$states ($$seconds s)"; \
	  fi; \
	done; \
	exit $$failed
