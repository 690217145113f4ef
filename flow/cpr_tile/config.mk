TILE_FLOW := $(abspath $(dir $(DESIGN_CONFIG)))
REPO := $(abspath $(TILE_FLOW)/../..)

export DESIGN_NAME = cpr_tile
export DESIGN_NICKNAME = cpr_tile
export PLATFORM = asap7

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES = $(REPO)/build/cpr_tile/synth/cpr_tile.v
# The SDC reads the core period from CORE_PERIOD. The layout is closed at the faster grade's.
export CORE_PERIOD = $(LAYOUT_PERIOD)
export SDC_FILE = $(REPO)/constraints/cpr_tile_func.sdc
export LEVEL_SDC = $(SDC_FILE)
export VERILOG_FILES = $(REPO)/rtl/cpr_tile.sv

# LIBRARIES AND CORNERS
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = ss ff
export SS_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FF_LIB_FILES = $(BC_NLDM_LIB_FILES)

# FLOORPLAN
# The outline of the second RTL freeze: its netlist's cells at the starting utilization of 70%
# took 303 rows of this width.
export TILE_CORE_WIDTH = 36.072
export TILE_CORE_ROWS = 303
export TILE_UTILIZATION = 0.70
export TILE_MARGIN = 0.54
export PRE_FLOORPLAN_TCL = $(TILE_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(REPO)/flow/scripts/scan_swap.tcl
export PDN_TCL = $(TILE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TILE_FLOW)/pins.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6
# The top's rows take the LVT tap. With the RVT one here, sign-off's well check of the merged layout
# counted none of the tile's taps, so the tile takes the top's master (run lvs-wells-probe).
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L

# SCAN
export SCAN_CHAINS = clk scan_in[0] scan_out[0] clk scan_in[1] scan_out[1]
export SCAN_SKIP = *u_reset_sync*
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW)/global_place.tcl

# SPARE CELLS
# Grid pitches of the logic and flop groups, and the groups beside the detector and its sum
# (specification, section Spare cells).
export SPARE_LOGIC_PITCH = 14
export SPARE_FLOP_PITCH = 20
export SPARE_EXTRA = logic - 2 *u_detector* - flop clk 1 *u_detector* -

# PLACEMENT
export PLACE_DENSITY = 0.76
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(REPO)/flow/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 0
