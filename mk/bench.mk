# Testbench on the RTL in Verilator, and the directed cases against the reference model

BENCH_DIR := $(BUILD)/bench
BENCH_BIN := $(BENCH_DIR)/obj/cre_tb
BENCH_PERIOD_NS := 0.952
BENCH_SOURCES := $(shell cat tb/files.f)

# One line per run, as the design's bench lists them
bench_runs = python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'

# A run passes when its last line, before the simulator's own closing lines,
# is BENCH PASS and it printed no BENCH FAIL.
bench_verdict = ! grep -q 'BENCH FAIL' $1 && grep -v '^- \|^FIGURE ' $1 | tail -n 1 | grep -qx 'BENCH PASS'

# The bench's model is compiled at -O2, since its runs take about 15% less
# time than at the default -Os for a minute more of building.
# $(1) model folder, $(2) C++ optimization
define build_model
	@mkdir -p $(BENCH_DIR)
	@echo "verilator cre_tb ($(2))"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module cre_tb \
	  -f tb/files.f -Mdir $(BENCH_DIR)/$(1) -o cre_tb -j 2 -CFLAGS $(2) > $(BENCH_DIR)/$(1).log 2>&1 \
	  || { tail -n 30 $(BENCH_DIR)/$(1).log; exit 1; }
endef
$(BENCH_BIN): tb/files.f $(BENCH_SOURCES) mk/bench.mk
	$(call build_model,obj,-O2)

# The directed cases run for about 20 s, so their model is compiled at -O0:
# beside a sign-off run it built in 98 s, where the -O2 model's one large
# compile ran over 16 minutes in CI.
CASES_BIN := $(BENCH_DIR)/cases_obj/cre_tb
$(CASES_BIN): tb/files.f $(BENCH_SOURCES) mk/bench.mk
	$(call build_model,cases_obj,-O0)

.PHONY: bench cases
bench: $(BENCH_BIN)
	@failed=0; total_ms=0; \
	while read -r args; do \
	  log=$(BENCH_DIR)/$$(echo "$$args" | tr -d '+' | tr ' =' '_-').log; \
	  start_ms=$$(date +%s%3N); \
	  $(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  run_ms=$$(( $$(date +%s%3N) - start_ms )); total_ms=$$(( total_ms + run_ms )); \
	  if $(call bench_verdict,$$log); then echo "PASS $$args ($$run_ms ms)"; \
	  else echo "FAIL $$args ($$log)"; grep -m 5 'ERROR' $$log; failed=$$((failed + 1)); fi; \
	  grep -h '^FIGURE ' $$log || true; \
	done < <($(bench_runs)); \
	echo "bench: $$failed failed, $$total_ms ms in all"; \
	test $$failed -eq 0

cases: $(CASES_BIN)
	@$(CASES_BIN) +test=cases +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/cases.log 2>&1 || true
	@python3 tests/check_cases.py $(BENCH_DIR)/cases.log
