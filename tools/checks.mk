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

check-stage-%:
	@level=$(word 1,$(subst -, ,$*)); stage=$(word 2,$(subst -, ,$*)); \
	file=$(CHECK_STAGE_FILE_$(word 2,$(subst -, ,$*))); \
	results=$(BUILD)/flow/$$level/results/asap7/$$level/base; \
	mkdir -p $(BUILD)/ci; \
	CHECK_LIBS="$(CHECK_LIBS_$(word 1,$(subst -, ,$*)))" CHECK_DATABASE=$$results/$$file.odb \
	CHECK_SDC=$$results/$$file.sdc CHECK_LOG=$(BUILD)/ci/stage_$${level}_$${stage}.log PLATFORM_DIR=$(CHECK_PLATFORM) \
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
