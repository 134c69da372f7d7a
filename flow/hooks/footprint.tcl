# Macros, keep-outs and pins, at floorplan

source $::env(IQM_FLOW_DIR)/floorplan.tcl
source $::env(IQM_FLOW_DIR)/pins.tcl
