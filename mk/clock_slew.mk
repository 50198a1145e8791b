# Clock transition at every corner that sign-off times
#
#   make check-clock-slew   every clock pin of each routed level, in each mode,
#                           at SS, TT and FF, against the clock limit that
#                           constraints/electrical.sdc sets (scripts/check_clock_slew.tcl)
#
# Sign-off judges clock pins against that limit at TT only, so this check
# holds the specification's 45 ps at the other corners too. Each level, mode
# and corner is one timer session on the level's routed netlist and
# parasitics; the top reads the slice's view of the same corner.

CLOCK_SLEW_DIR := $(BUILD)/clock_slew
CLOCK_SLEW_CORNERS := SS TT FF
CLOCK_SLEW_VIEW_SS := slow
CLOCK_SLEW_VIEW_TT := typical
CLOCK_SLEW_VIEW_FF := fast
CLOCK_SLEW_RUNS := $(foreach level,cre_slice cre_top,$(foreach mode,func shift,\
    $(foreach corner,$(CLOCK_SLEW_CORNERS),$(level)-$(mode)-$(corner))))
CLOCK_SLEW_MEMORIES_cre_slice := fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64
CLOCK_SLEW_MEMORIES_cre_top := fakeregfile_128x64
clock_slew_word = $(word $(2),$(subst -, ,$(1)))
clock_slew_libs = $(call kit_cell_libs,$(2)) \
    $(foreach memory,$(CLOCK_SLEW_MEMORIES_$(1)),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(memory).lib) \
    $(if $(filter cre_top,$(1)),$(BUILD)/flow/cre_slice/views/cre_slice_$(CLOCK_SLEW_VIEW_$(2)).lib)

.PHONY: check-clock-slew $(addprefix clock-slew-,$(CLOCK_SLEW_RUNS))
check-clock-slew: $(addprefix clock-slew-,$(CLOCK_SLEW_RUNS))
	@failed=0; \
	for run in $(CLOCK_SLEW_RUNS); do \
	    log=$(CLOCK_SLEW_DIR)/$$run.log; \
	    grep -E '^(FAIL |over: )|^cre_' $$log | head -12; \
	    verdict=$$(sed -n 's/^clock_slew_failed //p' $$log); \
	    if [ -z "$$verdict" ]; then echo "FAIL clock slew $$run: no verdict in $$log"; failed=1; \
	    elif [ "$$verdict" != 0 ]; then failed=1; fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "PASS check-clock-slew"; else echo "FAIL check-clock-slew"; fi; \
	test $$failed -eq 0

$(addprefix clock-slew-,$(CLOCK_SLEW_RUNS)): clock-slew-%: cre_slice-final cre_slice-views cre_top-final
	@mkdir -p $(CLOCK_SLEW_DIR)
	@level=$(call clock_slew_word,$*,1); mode=$(call clock_slew_word,$*,2); corner=$(call clock_slew_word,$*,3); \
	results=$(BUILD)/flow/$$level/results/asap7/$$level/base; \
	CHECK_LEVEL=$$level CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	CHECK_LIBS="$(call clock_slew_libs,$(call clock_slew_word,$*,1),$(call clock_slew_word,$*,3))" \
	CHECK_NETLIST=$$results/6_final.v CHECK_SPEF=$$results/6_final.spef \
	CHECK_SDC=$(ROOT)/constraints/$${level}_$$mode.sdc CHECK_LIMIT_SDC=$(ROOT)/constraints/electrical.sdc \
	    sta -no_splash -exit -threads 2 $(ROOT)/scripts/check_clock_slew.tcl > $(CLOCK_SLEW_DIR)/$*.log 2>&1 || true
