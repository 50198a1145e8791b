# cre_slice, the hardened slice placed four times at the top

export DESIGN_NAME = cre_slice
export DESIGN_NICKNAME = cre_slice
export PLATFORM = asap7

FLOW_SCRIPTS = $(CRE_ROOT)/flow/scripts

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(CRE_NETLIST)
export SDC_FILE = $(CRE_SDC)

# Libraries
# LVT comes first, so taps, fill and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
# The stock stage reports time one scene, and stop once there are two; our
# own stage reports stand in (flow/scripts/report_stage.tcl).
export SKIP_REPORT_METRICS = 1
# The flow opens with the slow corner's libraries (CORNER, no CORNERS). From
# the tree on, each corner is timed in a mode of its own, as sign-off times
# them (tools/corner_modes.tcl).
SLICE_MACROS = fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach m,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SLICE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
# Core of 2545 sites by 535 rows inside a margin of 1.08 um, sized for 62%
# with the clock tree and hold buffers in (run records: Slice routing, and
# the one-commit sign-off, where the derived hold margins left 550 rows at
# 59.5%).
export DIE_AREA = 0 0 139.59 146.61
export CORE_AREA = 1.08 1.08 138.51 145.53
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins_slice.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place_slice.tcl
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_slice.tcl

# Routing layers
# Signals stay on M1-M6. M7 carries only the supply pins that the top's grid
# lands on.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

# Placement
export PLACE_DENSITY = 0.66
# The S2 rotate's long mux nets overflow global routing at the band's
# density, so global placement holds it to 70%.
export PLACE_DENSITY_CAPS = 44 3 72 26 70
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_pre_slice.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_post_slice.tcl
export SCAN_CHAINS = clk_core {0 1 2 3}

# Repair
# Hold is padded on estimated wires by the most that extraction later took
# from an end near the margin (plan: Hold margin).
export HOLD_SLACK_MARGIN = 12
export SETUP_SLACK_MARGIN = 0

# Clock tree
# Our own trunk runs from the pin on M5-M6 to a tap at the centre of each
# quarter of the registers, and the tree builder makes the leaves under the
# taps. Port budgets are set again once the tree stands, and repair follows.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_trunk.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/clock_tree_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TRUNK_PORT = clk_core
export CLOCK_TRUNK_LAYERS = M5-M6
export CLOCK_TRUNK_TAPS = 2 2
export CLOCK_TRUNK_CELL = BUFx16f_ASAP7_75t_L
export CLOCK_TRUNK_MEMORIES = fakeram* fakeregfile*
export CLOCK_TREE_ARGS = -max_skew 40
export CLOCK_TRUNK_SKEW = 15
# Clock cells of one trunk net stand at least 0.6 um apart, so that the
# router cannot join abutting pins below the trunk layers.
export CLOCK_CELL_SPACING = 0.6
export CLOCK_MEMORY_CELL = BUFx12f_ASAP7_75t_L

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_pre_slice.tcl
# Clock nets that the global route's paths leave over the clock transition
# limit get a larger driver or a repeater beside the late load.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/clock_slew_grt.tcl

# Detailed route
# The trunk nets lose their guides below the trunk layers, so that the router
# reaches each pin by a via stack from the trunk.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/trunk_guides.tcl
# Slew or timing that misses once the wires are extracted is mended on the
# routed slice, before fill. There hold is mended to 2 ps, for the
# difference between the flow's extraction and sign-off's.
export ROUTED_HOLD_MARGIN = 2
export POST_DETAIL_ROUTE_TCL = $(CRE_ROOT)/tools/route_eco.tcl

# Final
export IR_MACRO_MW = fakeram_256x128 4.0 fakeram_256x64 2.5 fakeram7_256x32 1.8 fakeregfile_64x64 1.5
