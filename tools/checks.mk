# Stage gate for CI: constraints, macros, supplies and slack on a flow database
#
#   make check-stage-cre_slice-place    check-stage-cre_top-place
#   make check-stage-cre_slice-final    check-stage-cre_top-final   (once routed)

CHECK_PLATFORM := $(FLOW_HOME)/platforms/asap7
CHECK_CELL_LIBS := $(sort $(wildcard $(foreach vt,LVT RVT SLVT,$(CHECK_PLATFORM)/lib/NLDM/*_$(vt)_SS_*.lib*)))
CHECK_LIBS_cre_slice := $(CHECK_CELL_LIBS) \
    $(foreach m,fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64,$(CHECK_PLATFORM)/lib/NLDM/$(m).lib)
CHECK_LIBS_cre_top := $(CHECK_CELL_LIBS) $(CHECK_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib \
    $(BUILD)/flow/cre_slice/views/cre_slice_slow.lib
CHECK_STAGE_FILE_place := 3_place
CHECK_STAGE_FILE_final := 6_final
CHECK_STAGE_SPEF_final := 6_final.spef

check-stage-%:
	@level=$(word 1,$(subst -, ,$*)); stage=$(word 2,$(subst -, ,$*)); \
	file=$(CHECK_STAGE_FILE_$(word 2,$(subst -, ,$*))); \
	results=$(BUILD)/flow/$$level/results/asap7/$$level/base; \
	mkdir -p $(BUILD)/ci; \
	CHECK_LIBS="$(CHECK_LIBS_$(word 1,$(subst -, ,$*)))" CHECK_DATABASE=$$results/$$file.odb \
	CHECK_SDC=$$results/$$file.sdc CHECK_SPEF=$(if $(CHECK_STAGE_SPEF_$(word 2,$(subst -, ,$*))),$$results/$(CHECK_STAGE_SPEF_$(word 2,$(subst -, ,$*)))) CHECK_LOG=$(BUILD)/ci/stage_$${level}_$${stage}.log PLATFORM_DIR=$(CHECK_PLATFORM) \
	    /usr/local/bin/laypnr -exit -no_splash -threads 4 $(ROOT)/scripts/check_stage.tcl \
	    > $(BUILD)/ci/stage_$${level}_$${stage}.log 2>&1; \
	python3 $(ROOT)/scripts/check_stage.py $$level $$stage $(BUILD)/ci/stage_$${level}_$${stage}.log

# The machine's tools that the build and checks call; a missing one fails
# here rather than part way through
.PHONY: tool-check
tool-check:
	@for tool in signoff verilator gatesyn laypnr eqcheck poppy openroad; do \
	    command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# Flat timing of the top with the slices' netlists and parasitics, both
# modes, setup at SS aged and hold at FF. A negative slack fails unless
# signoff/pending lists flat_timing. In func mode the same session judges the
# clock balance and insertion across the hierarchy (scripts/clock_balance.tcl),
# which fails unless signoff/pending lists clock_balance.
FLAT_RESULTS = $(BUILD)/flow/$(1)/results/asap7/$(1)/base
.PHONY: flat-timing
flat-timing: cre_slice-final cre_slice-views cre_top-final
	@mkdir -p $(BUILD)/flat
	@failed=0; \
	for mode in func shift; do for corner in SS FF; do \
	    log=$(BUILD)/flat/$${mode}_$${corner}.log; \
	    FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_SDC=$(ROOT)/constraints/cre_top_$$mode.sdc \
	    PLATFORM_DIR=$(CHECK_PLATFORM) FLAT_TOP=$(call FLAT_RESULTS,cre_top) FLAT_SLICE=$(call FLAT_RESULTS,cre_slice) \
	    FLAT_VIEWS=$(BUILD)/flow/cre_slice/views \
	        /usr/local/bin/laypnr -exit -no_splash -threads 4 $(ROOT)/scripts/flat_timing.tcl > $$log 2>&1 || { echo "FAIL flat timing $$mode $$corner: the run stopped, see $$log"; failed=1; continue; }; \
	    slack=$$(sed -n 's/^worst_slack_ns //p' $$log); \
	    if [ -z "$$slack" ]; then echo "FAIL flat timing $$mode $$corner: no slack in $$log"; failed=1; \
	    elif awk "BEGIN { exit !($$slack < 0) }"; then \
	        if grep -q '^flat_timing ' signoff/pending; then echo "open flat timing $$mode $$corner: $$slack ns (listed in signoff/pending)"; \
	        else echo "FAIL flat timing $$mode $$corner: $$slack ns"; failed=1; fi; \
	    else echo "pass flat timing $$mode $$corner: $$slack ns"; fi; \
	    if [ $$mode = func ]; then \
	        grep -E '^(pass|FAIL) clock |^clock skew ' $$log; \
	        balance=$$(sed -n 's/^clock_balance_failed //p' $$log); \
	        if [ -z "$$balance" ]; then echo "FAIL clock balance $$corner: no verdict in $$log"; failed=1; \
	        elif [ "$$balance" != 0 ]; then \
	            if grep -q '^clock_balance ' signoff/pending; then echo "open clock balance $$corner (listed in signoff/pending)"; \
	            else failed=1; fi; \
	        fi; \
	    fi; \
	done; done; \
	test $$failed -eq 0

# The top's Liberty views against flat timing of its functional ports, one
# session a corner, the aged slow view against flat timing with every cell
# delay derated by the aging: setup and hold arcs of the inputs and the clock-to-output
# arcs (late at slow, early at fast) of the outputs, each within the
# tolerance that scripts/check_views.tcl states. The scan ports, the resets
# and the clocks are left out. VIEW_CHECK_DIR points the check at other views.
VIEW_CHECK_DIR ?= $(BUILD)/handoff
VIEW_CHECK_THREADS ?= 4
.PHONY: check-views
check-views: handoff
	@mkdir -p $(BUILD)/views
	@failed=0; \
	for corner in slow slow_aged fast; do \
	    log=$(BUILD)/views/check_$$corner.log; \
	    aging=; if [ $$corner = slow_aged ]; then aging=$(AGING); fi; \
	    VIEW_CORNER=$$corner VIEW_AGING=$$aging VIEW_LIB=$(VIEW_CHECK_DIR)/cre_top_$$corner.lib VIEW_SDC=$(ROOT)/flow/cre_top/views.sdc \
	    PLATFORM_DIR=$(CHECK_PLATFORM) FLAT_TOP=$(call FLAT_RESULTS,cre_top) FLAT_SLICE=$(call FLAT_RESULTS,cre_slice) \
	        /usr/local/bin/laypnr -exit -no_splash -threads $(VIEW_CHECK_THREADS) $(ROOT)/scripts/check_views.tcl > $$log 2>&1 || { echo "FAIL view check $$corner: the run stopped, see $$log"; failed=1; continue; }; \
	    grep -E '^(pass|FAIL) view |^view problem ' $$log; \
	    verdict=$$(sed -n 's/^view_check_failed //p' $$log); \
	    if [ -z "$$verdict" ]; then echo "FAIL view check $$corner: no verdict in $$log"; failed=1; \
	    elif [ "$$verdict" != 0 ]; then failed=1; fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "PASS check-views"; else echo "FAIL check-views"; fi; \
	test $$failed -eq 0

# Repair buffers of each routed level, by the step that added them and the
# nets they serve. The stage databases and logs are read as they stand, so
# nothing is rebuilt; a missing one fails. Each database is read in a session
# of its own, from the flow's first to the routed one.
REPAIR_STAGES := 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
    3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp 3_6_place_repair_timing \
    4_1_cts 5_1_grt 5_2_route 5_3_fillcell 6_1_fill
REPAIR_REPORTS := $(BUILD)/repair_buffers
.PHONY: report-repair-buffers
report-repair-buffers:
	@for level in cre_slice cre_top; do \
	    results=$(FLOW_BUILD)/$$level/results/asap7/$$level/base; \
	    dumps=$(REPAIR_REPORTS)/$$level; \
	    rm -rf $$dumps; mkdir -p $$dumps; \
	    for stage in $(REPAIR_STAGES) 6_final; do \
	        nets=; if [ $$stage = 6_final ]; then nets=$$dumps/$$stage.nets.txt; fi; \
	        REPAIR_DATABASE=$$results/$$stage.odb REPAIR_DUMP=$$dumps/$$stage.txt REPAIR_NETS=$$nets \
	            $(PNR_EXE) -exit -no_splash -threads 4 $(ROOT)/scripts/repair_buffers.tcl > $$dumps/$$stage.log 2>&1 \
	            || { echo "FAIL repair buffers: cannot read $$results/$$stage.odb, see $$dumps/$$stage.log"; exit 1; }; \
	    done; \
	    python3 $(ROOT)/scripts/repair_buffers.py --level $$level --results $$results \
	        --logs $(FLOW_BUILD)/$$level/logs/asap7/$$level/base --dumps $$dumps \
	        --sessions "$(REPAIR_STAGES)" --routed 6_final --eco 5_2_route \
	        --max-fanout $$(sed -n 's/^set_max_fanout \([0-9]*\) .*/\1/p' $(ROOT)/constraints/electrical.sdc) \
	        --output $(REPAIR_REPORTS)/$$level.rst || exit 1; \
	done

# Hand-off constraints in a session of their own
# Each level's SDC of every mode and corner is read once into sta, with
# nothing but the hand-off netlist, parasitics and slice views and the kit's
# cell and memory libraries. A line that reads a file, runs a proc or asks the
# environment fails, as do a read error or warning, an unconstrained endpoint
# and a negative slack. HANDOFF_SDC_CHECK_DIR points the check at another
# folder.
HANDOFF_SDC_CHECK_DIR ?= $(BUILD)/handoff
HANDOFF_SDC_CHECK_LOGS := $(BUILD)/handoff_sdc_check
KIT_CORNER_slow := SS
KIT_CORNER_typical := TT
KIT_CORNER_fast := FF
# The kit holds two dates of one RVT library at FF, and the flow reads the
# older, so the first of each sorted group is taken.
kit_cell_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
    $(firstword $(sort $(wildcard $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*)))))
KIT_MEMORIES_cre_slice := fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64
KIT_MEMORIES_cre_top := fakeregfile_128x64

define handoff_sdc_check
	@log=$(HANDOFF_SDC_CHECK_LOGS)/$(1)_$(2)_$(3).log; \
	CHECK_LEVEL=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_DIR=$(HANDOFF_SDC_CHECK_DIR) \
	CHECK_KIT_LIBS="$(call kit_cell_libs,$(KIT_CORNER_$(3))) $(foreach memory,$(KIT_MEMORIES_$(1)),$(CHECK_PLATFORM)/lib/NLDM/$(memory).lib)" \
	    sta -no_splash -exit -threads 4 $(ROOT)/scripts/check_handoff_sdc.tcl > $$log 2>&1; \
	grep -E '^(read |check_setup |FAIL |unconstrained: |$(1) $(2) $(3) )' $$log; \
	if [ "$$(sed -n 's/^handoff_sdc_failed //p' $$log)" != 0 ]; then \
	    echo "FAIL hand-off SDC $(1) $(2) $(3): see $$log"; echo $(1)_$(2)_$(3) >> $(HANDOFF_SDC_CHECK_LOGS)/failed; \
	fi

endef

.PHONY: check-handoff-sdc
check-handoff-sdc: handoff
	@rm -rf $(HANDOFF_SDC_CHECK_LOGS); mkdir -p $(HANDOFF_SDC_CHECK_LOGS)
	$(foreach level,cre_slice cre_top,$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,func shift,\
	    $(call handoff_sdc_check,$(level),$(mode),$(corner)))))
	@if [ -s $(HANDOFF_SDC_CHECK_LOGS)/failed ]; then \
	    echo "FAIL check-handoff-sdc: $$(wc -l < $(HANDOFF_SDC_CHECK_LOGS)/failed) files failed"; exit 1; \
	fi; \
	echo "PASS check-handoff-sdc"
