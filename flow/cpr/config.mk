CPR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export CPR_FLOW_DIR = $(CPR_ROOT)/flow/cpr

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = cpr
export DESIGN_NICKNAME = cpr
export SYNTH_NETLIST_FILES = $(CPR_TOP_NETLIST)
# The SDC reads the core period from CORE_PERIOD. The layout is closed at the faster grade's.
export CORE_PERIOD = $(LAYOUT_PERIOD)
export SDC_FILE = $(CPR_ROOT)/constraints/cpr_func.sdc
export ASAP7_USE_VT = LVT RVT

# MACROS
CPR_TOP_BUILD ?= $(CPR_ROOT)/build/cpr
# The tile's views come from its own run, the SRAMs' from the kit.
TILE_LEF ?= $(CPR_ROOT)/build/cpr_tile/views/cpr_tile.lef
TILE_SLOW_LIB ?= $(CPR_ROOT)/build/cpr_tile/views/cpr_tile_ss.lib
TILE_FAST_LIB ?= $(CPR_ROOT)/build/cpr_tile/views/cpr_tile_ff.lib
# The register file's abstract is a run-time copy whose M4 obstruction reaches its pin edge. The kit's
# stops 0.1 um short of it, next to the ends of the macro's own supply stripes, and the router
# patched pins into that strip and shorted them to the stripes.
MEMORY_LEFS = $(CPR_TOP_BUILD)/macros/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
MEMORY_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export ADDITIONAL_LEFS = $(TILE_LEF) $(MEMORY_LEFS)
export ADDITIONAL_LIBS = $(TILE_SLOW_LIB) $(MEMORY_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_SLOW_LIB) $(MEMORY_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_FAST_LIB) $(MEMORY_LIBS)

# PARASITICS
export LAYER_PARASITICS_FILE = $(CPR_FLOW_DIR)/parasitics.tcl

# FLOORPLAN
-include $(CPR_TOP_BUILD)/outline.mk
export CPR_TOP_UTILIZATION = 62
# The columns abut. The tiles take their clock on the north edge, and the buses cross the tiles on
# M7, so nothing of the top's routes between two columns. The west edge keeps a channel for the
# clock trunk, the APB and reset wires and the sequencer, next to their pins. With those pins at
# the west end of the south strip instead, the APB wires crowded it and global routing ended
# 32,409 tracks over.
export CPR_COLUMN_CHANNEL = 0
export CPR_EDGE_CHANNEL = 3.024
export CPR_EAST_CHANNEL = 0
# The row channel holds the upper row's input word registers, their hold buffers, the pilot
# checker's registers next to tile 0's decisions and the pins of both rows' facing edges. At
# 7.83 um its horizontal tracks overflowed by 4,000 in global routing.
export CPR_ROW_CHANNEL = 9.9
# The south strip holds the lower row's input word registers, one valid copy a column.
export CPR_SOUTH_STRIP = 4.32
# The band between the tiles and the SRAM row holds the read, correction and output registers of
# every column, the column sums, the broadcast and the settings copies.
export CPR_MIDDLE_BAND = 14.31
export CPR_NORTH_BAND = 0.96
export CPR_BUFFER_WORDS = 3
export CPR_FACE_GAP = 3.5
export CPR_PIN_GAP = 3.0
export CPR_BACK_GAP = 0.432
export CPR_PIN_STRIP = 1.5
export CPR_MACRO_HALO = 1.0
export MACRO_PLACEMENT_TCL = $(CPR_FLOW_DIR)/macros.tcl
# The macros are placed by script, so the macro placer must add no halos of its own.
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 0.216
export MACRO_ROWS_HALO_Y = 0.54
export PRE_IO_PLACEMENT_TCL = $(CPR_FLOW_DIR)/pins.tcl
export POST_MACRO_PLACE_TCL = $(CPR_FLOW_DIR)/regions.tcl
export POST_TAPCELL_TCL = $(CPR_FLOW_DIR)/channels.tcl
export PDN_TCL = $(CPR_FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(CPR_FLOW_DIR)/scan_swap.tcl

# PLACEMENT
export PLACE_DENSITY = 0.70
# The chains are stitched on the global placement with the pins in place, so that neighbours on a
# chain stay neighbours on the die.
export POST_GLOBAL_PLACE_TCL = $(CPR_FLOW_DIR)/global_place.tcl
export POST_RESIZE_TCL = $(CPR_FLOW_DIR)/place_repair.tcl

# SPARE CELLS
# Grid pitches of the logic and flop groups, and the groups beside the pilot checker, the loop
# filter, the settings receiver, the APB block and the sequencer (specification, section Spare
# cells). The checker's take a change of release 1.2's size: 24 flops on six gates and 90 gates,
# and one more flop group on the always-on branch. Each stands in its slice of the checker's x span
# in the row channel or in the band above the tiles, where release 1.2's change was placed,
# whichever is less filled. The flop pitch puts the row channel in one row of the grid.
export SPARE_LOGIC_PITCH = 25
export SPARE_FLOP_PITCH = 57
export SPARE_EXTRA = logic - 9 u_checker.* u_span.* flop clk 6 u_checker.* u_span.* flop clk/port 1 u_checker.* u_span.* \
	logic - 1 u_loop.* - logic - 1 u_apb.* - flop clk 1 u_link.* - flop pclk 1 u_apb.* - logic - 1 u_seq.* -

# CLOCK TREE
# Port budgets count from the built tree, so the constraints are read again after it and timing
# is repaired there rather than inside the tree step.
export LEVEL_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
# The trunk and H-tree are placed by script and the builder works below their taps. The
# always-on branch leaves ahead of the root gate and gets delay cells of its own.
export PRE_CTS_TCL = $(CPR_FLOW_DIR)/cts_setup.tcl
export CPR_SEQUENCER_DELAYS = 16
export CPR_CONTROL_DELAYS = 3
# After the tree, delay cells even out the branches below the taps. A tile's latest register is
# clocked 188 to 203 ps after its pin at SS with the late derate, in flat timing of the routed
# levels (run grade-1400, trial 1; 216 ps for release 2.0's tile). Balanced to the 164 ps of the
# tile's early views, which were written without wires, the tiles' registers came 52 ps after the
# top's.
export CPR_TILE_INTERNAL_LATENCY = 203
# The root gate's enable register is clocked this many ps ahead of the other registers.
export CPR_ENABLE_LEAD = 40
export CPR_ENABLE_DELAYS = 16
# The settings receiver's active copy launches the top's longest paths, through the loop filter's
# shifts into its integrator, and loads only from the receiver's own shadow copy. Its branch is
# clocked 30 ps ahead.
export CPR_GATE_LEADS = u_link.u_active_gate.u_cell 30
export POST_CTS_TCL = $(CPR_FLOW_DIR)/post_cts.tcl
# The builder trades skew for slack unless it is bounded. At 100 ps it clocked the span pointers
# 80 ps after their SRAMs, and the balance then delayed every other branch to match. It picks RVT
# buffers of its own accord, and the trees below the gates are shorter in LVT.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 20 -buf_list "BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L"
# Hold repair after the tree and in the ECO keeps 10 ps in hand. The upper row's input registers
# get 21 ps more (hold_targets.tcl), which flat timing reads worse there. With 20 ps after the tree
# and 25 in the ECO, the ECO padded again 4,199 ends that the first repair had left at 20.
export HOLD_SLACK_MARGIN = 10
export CPR_UPPER_INPUT_HOLD = 21
# Repair after the tree keeps the setup margin of the ECO, which covers what flat timing reads worse
# than the tiles' views. With none, its hold pads took a column sum, where a tile's error arrives,
# 7 ps short in flat timing.
export SETUP_SLACK_MARGIN = 15

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# The repair after global routing buffers every long wire over the tiles against its neighbours'
# coupling. On this top it tripled the cell area and could not be legalized, so timing
# is repaired after the tree only.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(CPR_FLOW_DIR)/global_route.tcl
