# cre_top, the top level with four slices

export DESIGN_NAME = cre_top
export DESIGN_NICKNAME = cre_top
export PLATFORM = asap7

FLOW_SCRIPTS = $(CRE_ROOT)/flow/scripts

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(CRE_NETLIST)
export SDC_FILE = $(CRE_SDC)

# Libraries
# The slice comes as the LEF abstract and per-corner views of the placed
# slice.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
# The stock stage reports time one scene, and stop once there are two; our
# own stage reports stand in (flow/scripts/report_stage.tcl).
export SKIP_REPORT_METRICS = 1
# The flow opens with the slow corner's libraries (CORNER, no CORNERS). From
# the tree on, each corner is timed in a mode of its own, as sign-off times
# them (tools/corner_modes.tcl).
TOP_MACROS = fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) $(CRE_SLICE_VIEWS)/cre_slice.lef
export ADDITIONAL_LIBS = $(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib) $(CRE_SLICE_VIEWS)/cre_slice_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(subst _slow.lib,_fast.lib,$(ADDITIONAL_LIBS))
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(subst _slow.lib,_typical.lib,$(ADDITIONAL_LIBS))
# The routed slice's GDS is merged in once it exists. Until then the slices'
# cells stay empty in the top's GDS, as the memories' always do.
SLICE_GDS := $(wildcard $(CRE_ROOT)/build/flow/cre_slice/results/asap7/cre_slice/base/6_final.gds)
export ADDITIONAL_GDS = $(SLICE_GDS)
export GDS_ALLOW_EMPTY = $(if $(SLICE_GDS),fake.*,fake.*|cre_slice)

# Floorplan
# Four slices with 8 um channels and 6 um side gaps over a 45 um strip, in a
# core of whole sites and rows inside a 1.08 um margin. The outline follows
# the slice's abstract.
export SLICE_CHANNEL = 8.0
SLICE_SIZE := $(shell awk '/^ *SIZE/ {print $$2, $$4; exit}' $(CRE_SLICE_VIEWS)/cre_slice.lef)
TOP_OUTLINE := $(shell echo $(SLICE_SIZE) | awk '{ \
    site = 0.054; row = 0.27; margin = 1.08; side = 6.0; strip = 45.0; \
    sites = int((4 * $$1 + 3 * $(SLICE_CHANNEL) + 2 * side) / site + 0.999); \
    rows = int(($$2 + strip) / row + 0.999); \
    printf "%.3f %.3f %.3f %.3f", sites * site + 2 * margin, rows * row + 2 * margin, \
        sites * site + margin, rows * row + margin }')
export DIE_AREA = 0 0 $(word 1,$(TOP_OUTLINE)) $(word 2,$(TOP_OUTLINE))
export CORE_AREA = 1.08 1.08 $(word 3,$(TOP_OUTLINE)) $(word 4,$(TOP_OUTLINE))
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins_top.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place_top.tcl
export MACRO_PLACE_HALO = 1.0 1.0
# Rows are cut 6 um either side of a macro, which clears the side gaps and
# channels beside the slices, so all logic stays in the south strip.
export MACRO_ROWS_HALO_X = 6.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_top.tcl

# Routing layers
# Signals use M1-M7, and M8-M9 carry only the supply.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# Placement
export PLACE_DENSITY = 0.45
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = clk_core {16 17 18} clk_ts {19}

# Repair
# Hold is padded on estimated wires by the most that extraction later took
# from an end near the margin (plan: Hold margin).
export HOLD_SLACK_MARGIN = 13
export SETUP_SLACK_MARGIN = 0

# Clock tree
# Our own trunk runs from the pin on M6-M7 along the strip to eight taps, and
# the tree builder makes the leaves under them. Each slice's clock pin gets a
# branch of the trunk from the root instead of a tap. The slices' registers
# (pin plus the insertion delay their views publish, about 210 ps) arrive
# later than the strip's would, so the register trunk is delayed at its head
# until the strip registers that talk to each slice meet them within 15 ps.
# Trunk wires get a repeater past 60 um for the 45 ps clock slew. The clk_ts
# tree is left to the tree builder.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_trunk.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/clock_tree_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TRUNK_PORT = clk_core
export CLOCK_TRUNK_LAYERS = M6-M7
export CLOCK_TRUNK_TAPS = 8 1
export CLOCK_TRUNK_CELL = BUFx16f_ASAP7_75t_L
export CLOCK_TRUNK_MEMORIES = fakeregfile*
export CLOCK_TREE_ARGS = -max_skew 40
export CLOCK_TRUNK_SKEW = 15
# Clock cells of one trunk net stand at least 0.6 um apart, so that the
# router cannot join abutting pins below the trunk layers.
export CLOCK_CELL_SPACING = 0.6
# The placement estimate puts our registers later against the slices than
# extraction does, by these amounts in ps (run record: Clock trunk layers),
# and the last head buffer is sized to centre the balance at both corners.
export CLOCK_BLOCK_OFFSET = slow 5.9 fast 2.3
export CLOCK_TRIM_CELLS = BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L \
    BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L
export CLOCK_TRUNK_REACH = 60
export CLOCK_MEMORY_CELL = BUFx12f_ASAP7_75t_L
export CLOCK_BALANCE_CELL = BUFx16f_ASAP7_75t_L
export CLOCK_TREE_NETS = clk_ts
export CLOCK_BLOCK_MASTER = cre_slice
export CLOCK_BLOCK_INSERTION = $(CRE_SLICE_VIEWS)/cre_slice_slow.insertion

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_top.tcl
# Clock nets that the global route's paths leave over the clock transition
# limit get a larger driver or a repeater beside the late load.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/clock_slew_grt.tcl

# Detailed route
# The trunk nets lose their guides below the trunk layers, so that the router
# reaches each pin by a via stack from the trunk.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/trunk_guides.tcl
# Slew or timing that misses once the wires are extracted is mended on the
# routed level, before fill. There hold is mended to 2 ps, for the
# difference between the flow's extraction and sign-off's.
export ROUTED_HOLD_MARGIN = 2
export POST_DETAIL_ROUTE_TCL = $(CRE_ROOT)/tools/route_eco.tcl

# Final
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_layers.tcl
# The slice's figure is an estimate: the total of the placed slice's power
# report (114 mW at SS, propagated activity, ideal clock). Sign-off takes each
# slice's own run instead.
export IR_MACRO_MW = fakeregfile_128x64 2.0 cre_slice 114.0
