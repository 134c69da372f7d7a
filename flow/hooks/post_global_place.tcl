# Scan stitching by location, once the scan scripts are in the tree

if { [file exists $::env(IQM_FLOW_DIR)/scan/stitch_chains.tcl] } {
  source $::env(IQM_FLOW_DIR)/scan/stitch_chains.tcl
}
