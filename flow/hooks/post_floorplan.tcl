# Scan flop swap, once the scan scripts are in the tree

if { [file exists $::env(IQM_FLOW_DIR)/scan/swap_flops.tcl] } {
  source $::env(IQM_FLOW_DIR)/scan/swap_flops.tcl
}
