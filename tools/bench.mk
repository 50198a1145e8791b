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

# Flow memory enables against issue and write-back cycles, on the power
# workload and the drain run, with the checker bound into every slice
MEMORY_ENABLE_DIR := $(BUILD)/bench/memory_enable

.PHONY: check-memory-enables
check-memory-enables:
	@mkdir -p $(MEMORY_ENABLE_DIR)
	@failed=0; \
	for run in workload drain; do \
	  log=$(MEMORY_ENABLE_DIR)/$$run.log; \
	  poppy sim -f tb/files.f tests/memory_enable/memory_enable_check.sv --top cre_tb --seed 1 \
	    --threads 1 --build-threads 2 --cache $(MEMORY_ENABLE_DIR)/cache \
	    +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  grep -h '^MEMORY ENABLES' $$log; \
	  if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log \
	     && grep -q '^MEMORY ENABLES' $$log && ! grep '^MEMORY ENABLES' $$log | grep -vq ' 0 of them idle$$'; \
	  then echo "PASS memory enables, $$run"; \
	  else echo "FAIL memory enables, $$run ($$log)"; failed=$$((failed + 1)); fi; \
	done; \
	test $$failed -eq 0
