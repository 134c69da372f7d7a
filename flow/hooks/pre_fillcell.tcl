# Last repair on the routed database, with extracted parasitics

source $::env(IQM_FLOW_DIR)/routed.tcl

# constraints with the built tree
set ::clock_tree_built 1
source $::env(IQM_SDC_FILE)

set spef_file $::env(RESULTS_DIR)/5_3_repair.spef
read_extracted_parasitics $::env(RESULTS_DIR)/5_2_route.odb $spef_file
report_routed_figures "Routed repair" start

# state before repair
set block [ord::get_db_block]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set nets_before [net_signatures $block]

# clock trim on extracted arrivals, before the repair sees the tree
# The trim changes cells under the timer alone. Done after the estimate below, it left the
# estimator's record of the nets out of step (EST-0104 in the repair), so the trim comes first,
# inside the incremental global route so that the router routes the nets it adds.
global_route -start_incremental
source $::env(IQM_FLOW_DIR)/clock/trim.tcl

# Nets that repair changes are estimated from their global routes, or from placement where the
# router holds none. Every other net keeps the extracted parasitics read after the estimate.
if { [catch { estimate_parasitics -global_routing } message] } {
  puts "Routed repair: changed nets estimated from placement ($message)"
  estimate_parasitics -placement
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef_file
}

# clock tree held
set tree_objects [clock_tree_objects $block]
foreach object $tree_objects {
  $object setDoNotTouch 1
}

repair_design -verbose

repair_timing -setup -setup_margin 0 -verbose

# The route stage drops HOLD_SLACK_MARGIN from the environment, so config.mk passes the same
# value as IQM_HOLD_SLACK_MARGIN. The HB delay cells are freed as after the tree.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $::env(IQM_HOLD_SLACK_MARGIN) -verbose

foreach object $tree_objects {
  $object setDoNotTouch 0
}

# new and resized cells
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters_before $name] } {
    incr added
  } elseif { [dict get $masters_before $name] ne [[$inst getMaster] getName] } {
    incr resized
  }
}
set removed [expr { [dict size $masters_before] + $added - [llength [$block getInsts]] }]

legalize_changed $block $masters_before

# wires of changed nets
set changed_nets [destroy_changed_wires $block $nets_before]
puts "Routed repair: $added cells added, $resized resized, $removed removed, $changed_nets nets to route again"

global_route -end_incremental

if { [info exists ::env(IQM_REPAIR_DEVELOPMENT_STOP)] } {
  exit
}

route_changed_nets $block "Routed repair" $::env(REPORTS_DIR)/5_3_fillcell_drc.rpt
check_antennas -report_file $::env(REPORTS_DIR)/5_3_fillcell_antennas.log

# figures after repair
write_db $::env(RESULTS_DIR)/5_3_repair.odb
read_extracted_parasitics $::env(RESULTS_DIR)/5_3_repair.odb $spef_file
file delete $::env(RESULTS_DIR)/5_3_repair.odb
report_routed_figures "Routed repair" end
puts "Routed repair: $added cells added, $resized resized, $removed removed"

# clock window after routing
# Where it still misses, the trim runs again on the extracted arrivals, and only the drivers it
# changes are placed and routed again.
lassign [::trim_report "after routing" [::trim_groups]] min_slow max_slow min_fast max_fast
if { $max_slow - $min_slow > $::trim_skew_limit - 1 || $max_fast - $min_fast > $::trim_skew_limit - 1 } {
  set masters_before [dict create]
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
  set nets_before [net_signatures $block]
  source $::env(IQM_FLOW_DIR)/clock/trim.tcl
  legalize_changed $block $masters_before
  puts "Clock trim: [destroy_changed_wires $block $nets_before] nets to route again, on their global routes"
  route_changed_nets $block "Clock trim" $::env(REPORTS_DIR)/5_3_trim_drc.rpt
  write_db $::env(RESULTS_DIR)/5_3_repair.odb
  read_extracted_parasitics $::env(RESULTS_DIR)/5_3_repair.odb $spef_file
  file delete $::env(RESULTS_DIR)/5_3_repair.odb
  ::trim_report "after the second routing" [::trim_groups]
  report_routed_figures "Clock trim" end
}

# Further repairs where the routed block still misses run after this stage, each in a session of
# its own (flow/routed_round.tcl, run by the Makefile's final target).
file delete $spef_file
report_check_types -max_slew -max_capacitance -violators
