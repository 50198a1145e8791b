# What CI runs on every landing (make ci), and the whole sign-off (make signoff)

SIGNOFF_LEVELS := cre_slice cre_top
CI_STAGE := place

.PHONY: ci ci-function ci-layout ci-early ci-aging
ci: ci-function ci-layout ci-early ci-aging eqcheck
	@echo "ci: every step passed"

# Lock, design and bench at both levels; mutants join once the bench passes
ci-function:
	signoff lock
	for level in $(SIGNOFF_LEVELS); do \
	    signoff run signoff/$$level.toml --only lock,design,bench || exit 1; \
	done
	$(MAKE) --no-print-directory cases

# The flow at full size as far as it goes, with its gate at every level
ci-layout: $(CI_STAGE)
	$(MAKE) --no-print-directory $(foreach level,$(SIGNOFF_LEVELS),check-stage-$(level)-$(CI_STAGE))
	$(MAKE) --no-print-directory check-floorplan

# Constraints and taps of the placed layouts
ci-early: ci-layout
	for level in $(SIGNOFF_LEVELS); do \
	    signoff run signoff/$$level.toml --early $(BUILD)/flow/$$level/$${level}_place.def || exit 1; \
	done

# The aged derate at the slow corner, as sign-off read it back
ci-aging: ci-early
	python3 scripts/check_aging.py $(foreach level,$(SIGNOFF_LEVELS),$(BUILD)/signoff/$(level).early)

.PHONY: signoff
signoff:
	for level in $(SIGNOFF_LEVELS); do \
	    signoff run signoff/$$level.toml || exit 1; \
	done
