global_connect
source $::env(CPR_FLOW_DIR)/input_registers.tcl
source $::env(CPR_FLOW_DIR)/output_registers.tcl
source $::env(CPR_FLOW_DIR)/settings_registers.tcl
uplevel #0 [list source $::env(CPR_FLOW_DIR)/../scripts/spares.tcl]
source $::env(CPR_FLOW_DIR)/scan_stitch.tcl
