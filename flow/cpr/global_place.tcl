source $::env(CPR_FLOW_DIR)/input_registers.tcl
source $::env(CPR_FLOW_DIR)/settings_registers.tcl
source $::env(CPR_FLOW_DIR)/scan_stitch.tcl
