include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# FINISH
# The merged layout takes the tiles' own GDS. The SRAMs have none, which GDS_ALLOW_EMPTY covers.
TILE_GDS ?= $(CPR_ROOT)/build/cpr_tile/final/cpr_tile.gds
export ADDITIONAL_GDS = $(TILE_GDS)
export PRE_FINAL_REPORT_TCL = $(CPR_FLOW_DIR)/final_report.tcl
export SKIP_REPORT_METRICS = 1
