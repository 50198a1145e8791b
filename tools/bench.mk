# The testbench in Poppy: the same runs as the bench target

BENCH_SIM_DIR := $(BUILD)/bench/sim

.PHONY: bench-sim
bench-sim:
	@mkdir -p $(BENCH_SIM_DIR)
	@failed=0; \
	while read -r args; do \
	  log=$(BENCH_SIM_DIR)/$$(echo "$$args" | tr -d '+' | tr ' =' '_-').log; \
	  poppy sim -f tb/files.f --top cre_tb --seed 1 --threads 1 --build-threads 2 \
	    --cache $(BENCH_SIM_DIR)/cache $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  if $(call bench_verdict,$$log); then echo "PASS $$args"; \
	  else echo "FAIL $$args ($$log)"; grep -m 5 'ERROR' $$log; failed=$$((failed + 1)); fi; \
	done < <($(bench_runs)); \
	test $$failed -eq 0
