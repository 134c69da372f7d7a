# Second repair on the routed, extracted block
#
# The repair before it judges the nets that it changes on estimates, so after their detailed route
# the extracted block can still miss setup, hold or slew. Those misses are repaired once more on the
# extracted parasitics, with the clock tree held, and only the changed nets are routed again. The
# caller has read the constraints and the extracted parasitics and started the incremental global
# route. Expects block, spef_file and violating_nets (signal nets named in the last detailed route's
# violations).

# The nets that a round adds have no extracted parasitics, so every net is first estimated, from its
# global route or from placement, and the last extraction is read over the estimate. Rounds without
# the estimate buffered the same nets differently and left 83 slew misses after three (run t23).
if { [catch { estimate_parasitics -global_routing } message] } {
  puts "Routed fix: changed nets estimated from placement ($message)"
  estimate_parasitics -placement
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef_file
}

set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set nets_before [net_signatures $block]

set held [clock_tree_objects $block]
foreach object $held {
  $object setDoNotTouch 1
}
repair_design -verbose
repair_timing -setup -setup_margin 0 -verbose
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $::env(IQM_HOLD_SLACK_MARGIN) -verbose
foreach object $held {
  $object setDoNotTouch 0
}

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
legalize_changed $block $masters_before
puts "Routed fix: $added cells added, $resized resized, [destroy_changed_wires $block $nets_before] nets to route again"

# Nets named in the router's violations (violating_nets, names from the caller) are routed again too;
# a net that the repair removed is passed over.
set violating_wires 0
foreach name $violating_nets {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr violating_wires
  }
}
puts "Routed fix: wires of $violating_wires nets with router violations destroyed"
global_route -end_incremental

route_changed_nets $block "Routed fix" $::env(REPORTS_DIR)/5_3_fix_drc.rpt
write_db $::env(RESULTS_DIR)/5_3_fix.odb
read_extracted_parasitics $::env(RESULTS_DIR)/5_3_fix.odb $spef_file
file delete $::env(RESULTS_DIR)/5_3_fix.odb
report_routed_figures "Routed fix" end
