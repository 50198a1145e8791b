# Layout of both levels on laypnr, through the OpenROAD flow scripts
#
#   make cre_slice-floorplan   cre_slice-place   cre_slice-views
#   make cre_top-floorplan     cre_top-place
#   make floorplan place       both levels
#   make check-floorplan       the floorplan and scan check on each placed level
#   make pictures              floorplan and placement pictures into runs/
#
# Each stage keeps a stamp holding the hash of all that it reads. A stage runs
# again only when that hash changes, and every later stage follows it.

ROOT ?= $(abspath .)
BUILD ?= $(ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD := $(BUILD)/flow
FLOW_CORES := 4
PNR_EXE := /usr/local/bin/laypnr
OPENROAD_GUI_EXE := openroad
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SCRIPT_DIR := $(ROOT)/flow/scripts

# The netlist comes from synthesis (tools/synth.mk); a level may be pointed at
# another one, as in make cre_slice-place NETLIST_cre_slice=FILE.
NETLIST_cre_slice ?= $(BUILD)/synth/cre_slice/synth.v
NETLIST_cre_top ?= $(BUILD)/synth/cre_top/synth.v
SDC_cre_slice ?= $(ROOT)/constraints/cre_slice_func.sdc
SDC_cre_top ?= $(ROOT)/constraints/cre_top_func.sdc

# The platform sets DONT_USE_CELLS with '=', so the flow's list goes on the
# command line. DFFHQx4 and DFFLQx4 have no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*

# Stage inputs
# Config lines of a later stage are left out of the earlier stages' hashes.
PLACE_KEYS := PLACE_DENSITY POST_GLOBAL_PLACE_TCL SCAN_CHAINS GPL_[A-Z_]* CELL_PAD_[A-Z_]* \
    HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN SKIP_[A-Z_]* TNS_END_PERCENT
FLOORPLAN_SCRIPTS_cre_slice := util.tcl pins_slice.tcl floorplan.tcl scan_swap.tcl macro_place_slice.tcl pdn_slice.tcl
FLOORPLAN_SCRIPTS_cre_top := util.tcl pins_top.tcl floorplan.tcl scan_swap.tcl macro_place_top.tcl pdn_top.tcl
PLACE_SCRIPTS := scan_stitch.tcl
VIEW_SCRIPTS := views.tcl
SLICE_VIEWS := $(FLOW_BUILD)/cre_slice/views

FLOW_EMPTY :=
FLOW_SPACE := $(FLOW_EMPTY) $(FLOW_EMPTY)
FLOW_KEY_PATTERN := ^export ($(subst $(FLOW_SPACE),|,$(strip $(PLACE_KEYS))))[ =]

flow_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
flow_stamps = $(FLOW_BUILD)/$(1)/stamps

# The make of the flow. The -o options keep it from rebuilding the netlist,
# which it takes as given.
define orfs_make
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1) \
	    CRE_ROOT=$(ROOT) CRE_NETLIST=$(NETLIST_$(1)) CRE_SDC=$(SDC_$(1)) CRE_SLICE_VIEWS=$(SLICE_VIEWS) \
	    OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_CORES) "DONT_USE_CELLS=$(FLOW_DONT_USE)" \
	    -o $(call flow_results,$(1))/1_2_yosys.v -o $(call flow_results,$(1))/1_2_yosys.sdc $(2)
endef

# Writes the hash of the named files and text to a stamp, and touches the
# stamp only when the hash has changed.
define hash_stamp
	@mkdir -p $(dir $(1))
	@{ $(2); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "stage input changed: $(notdir $(1))"; fi
endef

.PHONY: FORCE
FORCE:

define level_rules
$(call flow_stamps,$(1))/floorplan.hash: $(NETLIST_$(1)) FORCE
	$$(call hash_stamp,$$@,test -f $(NETLIST_$(1)) && test -f $(SDC_$(1)) && \
	    sha256sum $(NETLIST_$(1)) $(ROOT)/constraints/*.sdc \
	        $(addprefix $(SCRIPT_DIR)/,$(FLOORPLAN_SCRIPTS_$(1))) | sed 's| .*/| |' && \
	    grep -vE '$(FLOW_KEY_PATTERN)' $(ROOT)/flow/$(1)/config.mk | sha256sum && \
	    $(if $(filter cre_top,$(1)),cat $(call flow_stamps,cre_slice)/views.hash,true))

$(call flow_stamps,$(1))/floorplan.done: $(call flow_stamps,$(1))/floorplan.hash
	mkdir -p $(call flow_results,$(1))
	cp $(NETLIST_$(1)) $(call flow_results,$(1))/1_2_yosys.v
	echo "source $(SDC_$(1))" > $(call flow_results,$(1))/1_2_yosys.sdc
	$(call orfs_make,$(1),do-1_synth do-floorplan)
	DEF_DATABASE=$(call flow_results,$(1))/2_floorplan.odb DEF_FILE=$(FLOW_BUILD)/$(1)/$(1)_floorplan.def \
	    $(PNR_EXE) -exit -no_splash $(SCRIPT_DIR)/write_def.tcl
	touch $$@

$(call flow_stamps,$(1))/place.hash: $(call flow_stamps,$(1))/floorplan.done FORCE
	$$(call hash_stamp,$$@,cat $(call flow_stamps,$(1))/floorplan.hash && \
	    sha256sum $(addprefix $(SCRIPT_DIR)/,$(PLACE_SCRIPTS)) | sed 's| .*/| |' && \
	    grep -E '$(FLOW_KEY_PATTERN)' $(ROOT)/flow/$(1)/config.mk)

# The flow's placement ends with a setup repair on the legal placement,
# whose result then stands as 3_place.odb for the later stages.
$(call flow_stamps,$(1))/place.done: $(call flow_stamps,$(1))/place.hash
	$(call orfs_make,$(1),do-place do-3_6_place_repair_timing)
	cp $(call flow_results,$(1))/3_6_place_repair_timing.odb $(call flow_results,$(1))/3_place.odb
	$(call orfs_make,$(1),run RUN_SCRIPT=$(SCRIPT_DIR)/report_stage.tcl REPORT_STAGE=3_place \
	    RUN_LOG_NAME_STEM=report_place) > /dev/null
	DEF_DATABASE=$(call flow_results,$(1))/3_place.odb DEF_FILE=$(FLOW_BUILD)/$(1)/$(1)_place.def \
	    $(PNR_EXE) -exit -no_splash $(SCRIPT_DIR)/write_def.tcl
	touch $$@

.PHONY: $(1)-floorplan $(1)-place
$(1)-floorplan: $(call flow_stamps,$(1))/floorplan.done
$(1)-place: $(call flow_stamps,$(1))/place.done
endef

$(eval $(call level_rules,cre_slice))
$(eval $(call level_rules,cre_top))

# Slice views for the top
# The LEF and one Liberty view per corner come from the placed slice, each
# corner in a session of its own. With several corners loaded the fast view
# would get the slow clock-to-output.
$(call flow_stamps,cre_slice)/views.hash: $(call flow_stamps,cre_slice)/place.done FORCE
	$(call hash_stamp,$@,cat $(call flow_stamps,cre_slice)/place.hash && \
	    sha256sum $(addprefix $(SCRIPT_DIR)/,$(VIEW_SCRIPTS)) | sed 's| .*/| |')

$(call flow_stamps,cre_slice)/views.done: $(call flow_stamps,cre_slice)/views.hash
	mkdir -p $(SLICE_VIEWS)
	grep -v set_driving_cell $(call flow_results,cre_slice)/3_place.sdc > $(call flow_results,cre_slice)/3_place_views.sdc
	$(call orfs_make,cre_slice,run RUN_SCRIPT=$(SCRIPT_DIR)/views.tcl RUN_LOG_NAME_STEM=views_slow CORNERS=slow VIEW_DIR=$(SLICE_VIEWS))
	$(call orfs_make,cre_slice,run RUN_SCRIPT=$(SCRIPT_DIR)/views.tcl RUN_LOG_NAME_STEM=views_fast CORNERS=fast VIEW_DIR=$(SLICE_VIEWS))
	touch $@

.PHONY: cre_slice-views
cre_slice-views: $(call flow_stamps,cre_slice)/views.done
$(call flow_stamps,cre_top)/floorplan.hash: $(call flow_stamps,cre_slice)/views.done

.PHONY: floorplan place
floorplan: cre_slice-floorplan cre_top-floorplan
place: cre_slice-place cre_top-place

# Floorplan and scan check on the placed design
.PHONY: check-floorplan
check-floorplan: cre_slice-place cre_top-place
	for level in cre_slice cre_top; do \
	    CHECK_LEVEL=$$level CHECK_CONFIG=$(ROOT)/flow/$$level/config.mk \
	    CHECK_DATABASE=$(FLOW_BUILD)/$$level/results/asap7/$$level/base/3_place.odb \
	    $(PNR_EXE) -exit -no_splash $(ROOT)/scripts/check_floorplan.tcl || exit 1; \
	done

# Pictures
# The layout program draws no picture, so openroad draws them from the DEF.
PICTURE_LEFS_cre_slice := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach m,fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(m).lef)
PICTURE_LEFS_cre_top := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(SLICE_VIEWS)/cre_slice.lef

define picture
	PICTURE_LEFS="$(PICTURE_LEFS_$(1))" PICTURE_DEF=$(FLOW_BUILD)/$(1)/$(1)_$(2).def \
	    PICTURE_PNG=$(ROOT)/runs/$(1)_$(2).png PICTURE_POWER=$(if $(filter floorplan,$(2)),1,0) \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD_GUI_EXE) -exit -no_splash $(SCRIPT_DIR)/picture.tcl > /dev/null

endef

.PHONY: pictures
pictures: cre_slice-place cre_top-place
	$(foreach level,cre_slice cre_top,$(foreach stage,floorplan place,$(call picture,$(level),$(stage))))

# Supply feed points of the top for the sign-off [power] table
.PHONY: bumps
bumps: $(FLOW_BUILD)/cre_top/power_sources.toml
$(FLOW_BUILD)/cre_top/power_sources.toml: $(call flow_stamps,cre_top)/place.done $(ROOT)/flow/bumps.tcl
	BUMP_DATABASE=$(call flow_results,cre_top)/3_place.odb BUMP_OUTPUT=$@ \
	    $(PNR_EXE) -exit -no_splash $(ROOT)/flow/bumps.tcl
