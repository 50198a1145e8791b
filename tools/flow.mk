# Layout of both levels on laypnr, through the OpenROAD flow scripts
#
#   make cre_slice-STAGE        cre_top-STAGE       one level up to a stage:
#                               floorplan place cts grt route final
#   make cre_slice-views        abstract and per-corner timing views of the routed slice
#   make slice   top            a level to GDS (the top after the slice's views)
#   make layout                 both levels to GDS
#   make handoff                GDS, LEF, Liberty, netlist, SPEF and SDC by mode under build/handoff
#   make check-floorplan        the floorplan and scan check on each finished level
#   make check-trunk            the trunk layer report on each routed level
#   make pictures               layout pictures into runs/
#
# Each stage keeps a stamp holding the hash of all that it reads. A stage runs
# again only when that hash changes, and every later stage follows it.

ROOT ?= $(abspath .)
BUILD ?= $(ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD := $(BUILD)/flow
# Threads are pinned for each level, so that a run repeats exactly.
FLOW_CORES_cre_slice := 8
FLOW_CORES_cre_top := 4
PNR_EXE := /usr/local/bin/laypnr
OPENROAD_GUI_EXE := openroad
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SCRIPT_DIR := $(ROOT)/flow/scripts

# The netlist comes from synthesis (tools/synth.mk); a level may be pointed at
# another one, as in make cre_slice-place NETLIST_cre_slice=FILE.
NETLIST_cre_slice ?= $(BUILD)/synth/cre_slice/synth.v
NETLIST_cre_top ?= $(BUILD)/synth/cre_top/synth.v
SDC_cre_slice ?= $(ROOT)/constraints/cre_slice_flow.sdc
SDC_cre_top ?= $(ROOT)/constraints/cre_top_flow.sdc

# The platform sets DONT_USE_CELLS with '=', so the flow's list goes on the
# command line. DFFHQx4 and DFFLQx4 have no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*

# Stage inputs
# Each config line belongs to the stage whose keys it matches, and all others
# to the floorplan, so that a later stage's settings leave the earlier stages
# standing.
STAGES := floorplan place cts grt route final
KEYS_place := PLACE_DENSITY PLACE_DENSITY_CAPS PRE_GLOBAL_PLACE_TCL POST_GLOBAL_PLACE_TCL SCAN_CHAINS GPL_[A-Z_]* CELL_PAD_[A-Z_]* \
    HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN SKIP_PIN_SWAP SKIP_LAST_GASP TNS_END_PERCENT
KEYS_cts := PRE_CTS_TCL POST_CTS_TCL SKIP_CTS_REPAIR_TIMING CTS_[A-Z_]* CLOCK_[A-Z_]*
KEYS_grt := PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL GLOBAL_ROUTE_ARGS ROUTING_LAYER_ADJUSTMENT \
    SKIP_INCREMENTAL_REPAIR MAX_REPAIR_ANTENNAS_ITER_GRT
KEYS_route := ROUTED_HOLD_MARGIN DETAILED_ROUTE_[A-Z_]* PRE_DETAIL_ROUTE_TCL POST_DETAIL_ROUTE_TCL MAX_REPAIR_ANTENNAS_ITER_DRT
KEYS_final := PRE_FINAL_REPORT_TCL GDS_[A-Z_]* IR_[A-Z_]*
FLOORPLAN_SCRIPTS_cre_slice := util.tcl pins_slice.tcl floorplan.tcl scan_swap.tcl macro_place_slice.tcl pdn_slice.tcl
FLOORPLAN_SCRIPTS_cre_top := util.tcl slices_top.tcl pins_top.tcl floorplan.tcl scan_swap.tcl macro_place_top.tcl pdn_top.tcl
SCRIPTS_place := scan_stitch.tcl
SCRIPTS_place_cre_slice := global_place_pre_slice.tcl global_place_post_slice.tcl
SCRIPTS_grt_cre_slice := global_route_pre_slice.tcl
SCRIPTS_cts := clock_trunk.tcl clock_tree_post.tcl clock_nets.tcl
SCRIPTS_grt := trunk_routing.tcl global_route_top.tcl clock_nets.tcl clock_slew_grt.tcl
SCRIPTS_route := trunk_guides.tcl trunk_eco.tcl clock_nets.tcl
SCRIPTS_final := write_def.tcl ir_report.tcl final_layers.tcl
# Hooks and commands of the layout tool itself, kept in tools/
TOOL_SCRIPTS_cts := layout_commands.tcl corner_modes.tcl
TOOL_SCRIPTS_grt := layout_commands.tcl corner_modes.tcl
TOOL_SCRIPTS_route := route_eco.tcl corner_modes.tcl
VIEW_SCRIPTS := views.tcl
SLICE_VIEWS := $(FLOW_BUILD)/cre_slice/views

FLOW_EMPTY :=
FLOW_SPACE := $(FLOW_EMPTY) $(FLOW_EMPTY)
key_pattern = ^export ($(subst $(FLOW_SPACE),|,$(strip $(1))))[ =]
ALL_KEYS := $(foreach stage,$(STAGES),$(KEYS_$(stage)))

flow_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
flow_stamps = $(FLOW_BUILD)/$(1)/stamps

# The make of the flow. The -o options keep it from rebuilding the netlist,
# which it takes as given.
# The goals of one call are stages in order, so the flow's make takes them
# one at a time (-j1) even under make -j, where it would start them together.
define orfs_make
	$(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1) \
	    CRE_ROOT=$(ROOT) CRE_NETLIST=$(NETLIST_$(1)) CRE_SDC=$(SDC_$(1)) CRE_SLICE_VIEWS=$(SLICE_VIEWS) \
	    OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_CORES_$(1)) "DONT_USE_CELLS=$(FLOW_DONT_USE)" \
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
	    sha256sum $(NETLIST_$(1)) $(addprefix $(ROOT)/,$(call level_constraints,$(1))) \
	        $(addprefix $(SCRIPT_DIR)/,$(FLOORPLAN_SCRIPTS_$(1))) | sed 's| .*/| |' && \
	    grep -vE '$(call key_pattern,$(ALL_KEYS))' $(ROOT)/flow/$(1)/config.mk | sha256sum && \
	    $(if $(filter cre_top,$(1)),cat $(call flow_stamps,cre_slice)/views.hash,true))

$(call flow_stamps,$(1))/floorplan.done: $(call flow_stamps,$(1))/floorplan.hash
	mkdir -p $(call flow_results,$(1))
	cp $(NETLIST_$(1)) $(call flow_results,$(1))/1_2_yosys.v
	echo "source $(SDC_$(1))" > $(call flow_results,$(1))/1_2_yosys.sdc
	$(call orfs_make,$(1),do-1_synth do-floorplan)
	DEF_DATABASE=$(call flow_results,$(1))/2_floorplan.odb DEF_FILE=$(FLOW_BUILD)/$(1)/$(1)_floorplan.def \
	    $(PNR_EXE) -exit -no_splash $(SCRIPT_DIR)/write_def.tcl
	touch $$@

# The flow's placement ends with a setup repair on the legal placement,
# whose result then stands as 3_place.odb for the later stages.
$(call flow_stamps,$(1))/place.done: $(call flow_stamps,$(1))/place.hash
	$(call orfs_make,$(1),do-place do-3_6_place_repair_timing)
	cp $(call flow_results,$(1))/3_6_place_repair_timing.odb $(call flow_results,$(1))/3_place.odb
	$(call stage_report,$(1),3_place)
	$(call stage_def,$(1),3_place,place)
	touch $$@

$(call flow_stamps,$(1))/cts.done: $(call flow_stamps,$(1))/cts.hash
	$(call orfs_make,$(1),do-cts)
	$(call stage_report,$(1),4_cts)
	touch $$@

$(call flow_stamps,$(1))/grt.done: $(call flow_stamps,$(1))/grt.hash
	$(call orfs_make,$(1),do-5_1_grt)
	$(call stage_report,$(1),5_1_grt)
	touch $$@

$(call flow_stamps,$(1))/route.done: $(call flow_stamps,$(1))/route.hash
	$(call orfs_make,$(1),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$(call stage_report,$(1),5_route)
	touch $$@

# Final report, GDS, the DEF for sign-off and the static IR estimate
$(call flow_stamps,$(1))/final.done: $(call flow_stamps,$(1))/final.hash
	$(call orfs_make,$(1),do-finish do-gds)
	$(call stage_report,$(1),6_final)
	$(call stage_def,$(1),6_final,final)
	$(call orfs_make,$(1),run RUN_SCRIPT=$(SCRIPT_DIR)/ir_report.tcl REPORT_STAGE=6_final \
	    RUN_LOG_NAME_STEM=ir_final) > /dev/null
	touch $$@

.PHONY: $(1)-floorplan
$(1)-floorplan: $(call flow_stamps,$(1))/floorplan.done
endef

# A later stage's hash: the stage before it, its hook scripts and its config
# lines.
define stage_rules
$(call flow_stamps,$(1))/$(2).hash: $(call flow_stamps,$(1))/$(3).done FORCE
	$$(call hash_stamp,$$@,cat $(call flow_stamps,$(1))/$(3).hash && \
	    sha256sum $(addprefix $(SCRIPT_DIR)/,$(SCRIPTS_$(2)) $(SCRIPTS_$(2)_$(1))) $(addprefix $(ROOT)/tools/,$(TOOL_SCRIPTS_$(2))) /dev/null | sed 's| .*/| |' && \
	    { grep -E '$(call key_pattern,$(KEYS_$(2)))' $(ROOT)/flow/$(1)/config.mk || true; })

.PHONY: $(1)-$(2)
$(1)-$(2): $(call flow_stamps,$(1))/$(2).done
endef

# Timing and size of a saved stage, and its DEF
define stage_report
	$(call orfs_make,$(1),run RUN_SCRIPT=$(SCRIPT_DIR)/report_stage.tcl REPORT_STAGE=$(2) \
	    RUN_LOG_NAME_STEM=report_$(2)) > /dev/null
endef

define stage_def
	DEF_DATABASE=$(call flow_results,$(1))/$(2).odb DEF_FILE=$(FLOW_BUILD)/$(1)/$(1)_$(3).def \
	    $(PNR_EXE) -exit -no_splash $(SCRIPT_DIR)/write_def.tcl
endef

$(eval $(call level_rules,cre_slice))
$(eval $(call level_rules,cre_top))
STAGE_PAIRS := place:floorplan cts:place grt:cts route:grt final:route
$(foreach level,cre_slice cre_top,$(foreach pair,$(STAGE_PAIRS),\
    $(eval $(call stage_rules,$(level),$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair)))))))

# Slice views for the top
# The LEF and one Liberty view per corner come from the routed slice, each
# corner in a session of its own. With several corners loaded the fast view
# would get the slow clock-to-output. The views read the functional
# constraints alone, since a driving cell on the clock port would be counted
# into every arc. Each session also publishes the slice's mean clock insertion
# delay, which the top's tree is balanced against.
$(call flow_stamps,cre_slice)/views.hash: $(call flow_stamps,cre_slice)/final.done FORCE
	$(call hash_stamp,$@,cat $(call flow_stamps,cre_slice)/final.hash && \
	    sha256sum $(addprefix $(SCRIPT_DIR)/,$(VIEW_SCRIPTS)) $(ROOT)/flow/cre_slice/views.sdc $(addprefix $(ROOT)/,$(call level_constraints,cre_slice)) | sed 's| .*/| |')

$(call flow_stamps,cre_slice)/views.done: $(call flow_stamps,cre_slice)/views.hash
	mkdir -p $(SLICE_VIEWS)
	echo "source $(ROOT)/flow/cre_slice/views.sdc" > $(call flow_results,cre_slice)/6_final_views.sdc
	$(call orfs_make,cre_slice,run RUN_SCRIPT=$(SCRIPT_DIR)/views.tcl RUN_LOG_NAME_STEM=views_slow CORNERS=slow VIEW_DIR=$(SLICE_VIEWS))
	$(call orfs_make,cre_slice,run RUN_SCRIPT=$(SCRIPT_DIR)/views.tcl RUN_LOG_NAME_STEM=views_typical CORNERS=typical VIEW_DIR=$(SLICE_VIEWS))
	$(call orfs_make,cre_slice,run RUN_SCRIPT=$(SCRIPT_DIR)/views.tcl RUN_LOG_NAME_STEM=views_fast CORNERS=fast VIEW_DIR=$(SLICE_VIEWS))
	touch $@

.PHONY: cre_slice-views
cre_slice-views: $(call flow_stamps,cre_slice)/views.done
$(call flow_stamps,cre_top)/floorplan.hash: $(call flow_stamps,cre_slice)/views.done

# Levels to GDS
.PHONY: slice top layout
slice: cre_slice-final cre_slice-views
top: cre_top-final bumps
layout: slice top

# Hand-off views of both levels
HANDOFF := $(BUILD)/handoff
# Seven years' aging slows every cell delay by 7% at the slow corner
# (Forsterite-CRE partition hand-off sheet, timing targets); the aged views
# carry it alone, and the level above adds its own OCV.
AGING := 1.07
AGED_LIBS := $(BUILD)/aged_libs
# Constraints of each level, mode and corner with every value resolved, from
# the sign-off constraints read as sign-off reads them. The layout's own final
# SDC is not handed off: it holds the layout's scan multicycles, no case
# analysis, and a port latency measured at global route.
HANDOFF_CORNERS := slow typical fast
HANDOFF_SDC_cre_slice_func := cre_slice_boundary.sdc cre_slice_func.sdc
HANDOFF_SDC_cre_slice_shift := cre_slice_boundary.sdc cre_slice_shift.sdc
HANDOFF_SDC_cre_top_func := cre_top_func.sdc
HANDOFF_SDC_cre_top_shift := cre_top_shift.sdc
HANDOFF_SDC_CORES := 4
define handoff_sdc
	$(call orfs_make,$(1),run RUN_SCRIPT=$(ROOT)/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$(2)_$(3) \
	    NUM_CORES=$(HANDOFF_SDC_CORES) CORNERS=$(3) HANDOFF_MODE=$(2) HANDOFF_DIR=$(HANDOFF) \
	    "HANDOFF_MODE_SDC=$(addprefix $(ROOT)/constraints/,$(HANDOFF_SDC_$(1)_$(2)))") > /dev/null
	grep -qxF 'set_units -time ps -capacitance fF' $(HANDOFF)/$(1)_$(2)_$(3).sdc

endef

.PHONY: handoff
handoff: layout
	mkdir -p $(HANDOFF)
	for level in cre_slice cre_top; do \
	    results=$(FLOW_BUILD)/$$level/results/asap7/$$level/base; \
	    cp $$results/6_final.gds $(HANDOFF)/$$level.gds; \
	    cp $$results/6_final.v $(HANDOFF)/$$level.v; \
	    cp $$results/6_final.spef $(HANDOFF)/$$level.spef; \
	    rm -f $(HANDOFF)/$$level.sdc; \
	done
	cp $(SLICE_VIEWS)/cre_slice.lef $(SLICE_VIEWS)/cre_slice_*.lib $(HANDOFF)/
	$(foreach level,cre_slice cre_top,$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),\
	    $(call handoff_sdc,$(level),$(mode),$(corner)))))
	echo "source $(ROOT)/flow/cre_top/views.sdc" > $(call flow_results,cre_top)/6_final_views.sdc
	$(call orfs_make,cre_top,run RUN_SCRIPT=$(SCRIPT_DIR)/views.tcl RUN_LOG_NAME_STEM=views_slow CORNERS=slow VIEW_DIR=$(HANDOFF))
	$(call orfs_make,cre_top,run RUN_SCRIPT=$(SCRIPT_DIR)/views.tcl RUN_LOG_NAME_STEM=views_typical CORNERS=typical VIEW_DIR=$(HANDOFF))
	$(call orfs_make,cre_top,run RUN_SCRIPT=$(SCRIPT_DIR)/views.tcl RUN_LOG_NAME_STEM=views_fast CORNERS=fast VIEW_DIR=$(HANDOFF))
	# The aged slow view of each level, in a session of its own: the slow
	# corner's libraries with every cell delay scaled by the aging, since the
	# view writer leaves set_timing_derate out of its views. The top's session
	# reads the slice's aged view.
	for level in cre_slice cre_top; do \
	    libs=$$($(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/$$level/config.mk \
	        WORK_HOME=$(FLOW_BUILD)/$$level CRE_ROOT=$(ROOT) CRE_SLICE_VIEWS=$(SLICE_VIEWS) print-SLOW_LIB_FILES \
	        | sed -n 's/^SLOW_LIB_FILES: //p' | tr ' ' '\n' | grep -v '/cre_slice_slow.lib$$'); \
	    test -n "$$libs" || { echo "no slow libraries for $$level"; exit 1; }; \
	    rm -rf $(AGED_LIBS)/$$level; \
	    python3 $(ROOT)/scripts/age_liberty.py $(AGING) $(AGED_LIBS)/$$level $$libs || exit 1; \
	done
	# The slice's view constraints are named again here, since the views stage
	# that first wrote them may have run from another checkout.
	echo "source $(ROOT)/flow/cre_slice/views.sdc" > $(call flow_results,cre_slice)/6_final_views.sdc
	$(call orfs_make,cre_slice,run RUN_SCRIPT=$(SCRIPT_DIR)/views.tcl RUN_LOG_NAME_STEM=views_slow_aged CORNERS=slow VIEW_NAME=slow_aged VIEW_DIR=$(HANDOFF) "SLOW_LIB_FILES=$$(echo $(AGED_LIBS)/cre_slice/*.lib)")
	$(call orfs_make,cre_top,run RUN_SCRIPT=$(SCRIPT_DIR)/views.tcl RUN_LOG_NAME_STEM=views_slow_aged CORNERS=slow VIEW_NAME=slow_aged VIEW_DIR=$(HANDOFF) "SLOW_LIB_FILES=$$(echo $(AGED_LIBS)/cre_top/*.lib) $(HANDOFF)/cre_slice_slow_aged.lib")

.PHONY: floorplan place
floorplan: cre_slice-floorplan cre_top-floorplan
place: cre_slice-place cre_top-place

# Trunk layer report on each routed level
.PHONY: check-trunk
check-trunk: cre_slice-final cre_top-final
	for level in cre_slice cre_top; do \
	    TRUNK_DATABASE=$(FLOW_BUILD)/$$level/results/asap7/$$level/base/6_final.odb \
	    TRUNK_CONFIG=$(ROOT)/flow/$$level/config.mk \
	    $(PNR_EXE) -exit -no_splash $(ROOT)/scripts/check_trunk_layers.tcl || exit 1; \
	done

# Floorplan and scan check on the placed design
.PHONY: check-floorplan
# Utilization is the specification's as placed, with the tree and hold
# buffers in, so the check reads the final database.
check-floorplan: cre_slice-final cre_top-final
	@failed=0; \
	for level in cre_slice cre_top; do \
	    CHECK_LEVEL=$$level CHECK_CONFIG=$(ROOT)/flow/$$level/config.mk \
	    CHECK_DATABASE=$(FLOW_BUILD)/$$level/results/asap7/$$level/base/6_final.odb \
	    $(PNR_EXE) -exit -no_splash $(ROOT)/scripts/check_floorplan.tcl || failed=1; \
	done; \
	test $$failed -eq 0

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

# Clock nets by class: trunk in the first highlight colour, leaves in the
# second. The classes follow the level's clock settings in its config.
config_value = $(shell sed -n 's/^export $(2) = //p' $(ROOT)/flow/$(1)/config.mk)
define clock_picture
	PICTURE_LEFS="$(PICTURE_LEFS_$(1))" PICTURE_DEF=$(FLOW_BUILD)/$(1)/$(1)_final.def \
	    PICTURE_PNG=$(ROOT)/runs/$(1)_clock_%s.png \
	    CLOCK_TRUNK_PORT="$(call config_value,$(1),CLOCK_TRUNK_PORT)" \
	    $(if $(call config_value,$(1),CLOCK_TREE_NETS),CLOCK_TREE_NETS="$(call config_value,$(1),CLOCK_TREE_NETS)") \
	    $(if $(call config_value,$(1),CLOCK_BLOCK_MASTER),CLOCK_BLOCK_MASTER="$(call config_value,$(1),CLOCK_BLOCK_MASTER)") \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD_GUI_EXE) -exit -no_splash $(SCRIPT_DIR)/clock_picture.tcl > /dev/null

endef

.PHONY: pictures
pictures: cre_slice-final cre_top-final
	$(foreach level,cre_slice cre_top,$(call picture,$(level),final))
	$(foreach level,cre_slice cre_top,$(call clock_picture,$(level)))

# Supply feed points of the top for the sign-off [power] table. The table
# is committed, since every sign-off run reads it, and must equal what the
# placed top gives.
.PHONY: bumps
bumps: $(FLOW_BUILD)/cre_top/power_sources.toml
	@cmp -s $< $(ROOT)/signoff/cre_top_power_sources.toml || { \
	    echo "bumps: signoff/cre_top_power_sources.toml differs from $<; copy it over and commit it"; exit 1; }
	@echo "bumps: signoff/cre_top_power_sources.toml matches the placed top"
$(FLOW_BUILD)/cre_top/power_sources.toml: $(call flow_stamps,cre_top)/place.done $(ROOT)/flow/bumps.tcl
	BUMP_DATABASE=$(call flow_results,cre_top)/3_place.odb BUMP_OUTPUT=$@ \
	    $(PNR_EXE) -exit -no_splash $(ROOT)/flow/bumps.tcl
