# One repair round on the routed block, in a session of its own
#
# The route stage's last step (5_3_fillcell) repairs the routed, extracted block once and trims the
# clock. Where the block still misses setup, hold, slew or capacitance, this script repairs it again
# on a fresh extraction of 5_3_fillcell.odb (flow/routed_fix.tcl), routes the changed nets, fills
# and writes 5_3_fillcell.odb again. Signal nets named in the violations that the last detailed route
# of that database left are routed again in the same round. Where nothing misses and no violation is
# left, it writes nothing. The Makefile runs it up to three times, each in a new session.
#
# Rounds run inside the route stage's own session failed there: its router holds global routes only
# for the nets that it routed incrementally, so the repair's estimate found a net with part of its
# pins routed (RSZ-0074, run t24), and without an estimate the rounds left 83 slew misses (run
# t23). A session that reads the database starts from the saved guides of every net, as the round
# tested on run t23's block did.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(IQM_FLOW_DIR)/routed.tcl
set block [read_routed_database $::env(RESULTS_DIR)/5_3_fillcell.odb]
remove_fillers
set spef_file $::env(RESULTS_DIR)/5_3_round.spef
read_extracted_parasitics $::env(RESULTS_DIR)/5_3_fillcell.odb $spef_file
report_routed_figures "Routed fix" start

# The violations that the last detailed route of this database left (its report is kept beside it
# under the route stage's name), and the signal nets that they name.
set database_drc_report $::env(REPORTS_DIR)/5_3_fillcell_drc.rpt
lassign [router_violation_nets $block $database_drc_report] router_violations violating_nets
puts "Routed fix start: $router_violations router violations on [llength $violating_nets] signal nets"

if { [sta::worst_slack -scene slow -max] >= 0 && [sta::worst_slack -scene fast -min] >= 0
     && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0
     && $router_violations == 0 } {
  file delete $spef_file
  puts "Routed fix: nothing to repair"
  exit
}

global_route -start_incremental
source $::env(IQM_FLOW_DIR)/routed_fix.tcl
file delete $spef_file
set_propagated_clock [all_clocks]
filler_placement $::env(FILL_CELLS)
check_placement
write_db $::env(RESULTS_DIR)/5_3_round.odb
file rename -force $::env(RESULTS_DIR)/5_3_round.odb $::env(RESULTS_DIR)/5_3_fillcell.odb
file copy -force $::env(REPORTS_DIR)/5_3_fix_drc.rpt $database_drc_report
puts "Routed fix: round written"
