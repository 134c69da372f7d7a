# After the register tree: macro clocks, chain order, constraints with the built tree, repair

source $::env(IQM_FLOW_DIR)/clock/macro_clocks.tcl
source $::env(IQM_FLOW_DIR)/scan/order_chains.tcl

# Port budgets count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
source $::env(IQM_SDC_FILE)
estimate_parasitics -placement

# The platform bars the HB delay cells with its *xp* pattern. They give hold repair four times the
# delay of a BUFx2 for about the same area.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]

set cells_before [llength [[ord::get_db_block] getInsts]]
repair_timing_helper
set cells_after [llength [[ord::get_db_block] getInsts]]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(IQM_FLOW_DIR)/clock/tree_report.tcl
puts "Clock tree: repair added [expr { $cells_after - $cells_before }] cells"
