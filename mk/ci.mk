# What CI runs on every landing (make ci), and the whole sign-off (make signoff)

SIGNOFF_LEVELS := cre_slice cre_top

.PHONY: ci ci-function ci-layout ci-early ci-aging ci-xcheck ci-netlists
ci: ci-function $(foreach level,$(SIGNOFF_LEVELS),ci-mutants-$(level)) ci-layout ci-early ci-aging ci-xcheck ci-netlists
	@echo "ci: every step passed"

# Lock, design, bench and coverage (since the RTL freeze) at both levels,
# and the reference-model cases
ci-function:
	signoff lock
	for level in $(SIGNOFF_LEVELS); do \
	    signoff run signoff/$$level.toml --only lock,design,bench,coverage -j 4 --out $(BUILD)/signoff/$$level.bench || exit 1; \
	done
	$(MAKE) --no-print-directory cases

# Mutants at each level: long, so CI runs them beside the layout (make -j).
# The top's draw is the longest step of CI, so it gets more jobs than the
# slice's, which ends well before it.
MUTANT_JOBS_cre_slice := 2
MUTANT_JOBS_cre_top := 5
ci-mutants-%:
	signoff run signoff/$*.toml --only mutants -j $(MUTANT_JOBS_$*) --out $(BUILD)/signoff/$*.mutants

# The flow at full size through detailed routing, with the stage gate on
# every level, the floorplan, trunk and clock transition checks
ci-layout: layout
	$(MAKE) --no-print-directory $(foreach level,$(SIGNOFF_LEVELS),check-stage-$(level)-final)
	$(MAKE) --no-print-directory check-floorplan check-trunk check-clock-slew

# Constraints and taps of the placed layouts
ci-early: ci-layout
	for level in $(SIGNOFF_LEVELS); do \
	    signoff run signoff/$$level.toml --early $(BUILD)/flow/$$level/$${level}_place.def -j 4 || exit 1; \
	done

# The aged derate at the slow corner, as sign-off read it back
ci-aging: ci-early
	python3 scripts/check_aging.py $(foreach level,$(SIGNOFF_LEVELS),$(BUILD)/signoff/$(level).early)

# Equivalence of the synthesized and routed netlists, and the scan flush
# through the routed netlists, side by side
ci-netlists: ci-layout
	$(MAKE) --no-print-directory equivalence equivalence-final scan-flush

# The four-state reset check reads the synthesized netlists, so it runs
# beside the layout rather than after it.
ci-xcheck: xcheck

# The whole sign-off: every level rebuilt, the command at each level (the
# slice first, since the top's run reads the slice's verdict), then our own
# scripts for what the command does not measure
.PHONY: signoff
# SIGNOFF_ARGS passes options to each level's run, such as -j 8 --record.
SIGNOFF_ARGS ?=
signoff: layout
	@failed=0; \
	for level in $(SIGNOFF_LEVELS); do \
	    signoff run signoff/$$level.toml $(SIGNOFF_ARGS) || failed=1; \
	done; \
	python3 scripts/check_aging.py $(foreach level,$(SIGNOFF_LEVELS),$(BUILD)/signoff/$(level)) || failed=1; \
	$(MAKE) --no-print-directory check-floorplan check-trunk check-clock-slew flat-timing check-views check-handoff-sdc scan-flush xcheck || failed=1; \
	test $$failed -eq 0
