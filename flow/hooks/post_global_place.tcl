# Scan stitching by location, once the scan scripts are in the tree

if { [file exists $::env(IQM_FLOW_DIR)/scan/stitch_chains.tcl] } {
  source $::env(IQM_FLOW_DIR)/scan/stitch_chains.tcl
}

# Placement gate
# CI stops here, so the flow fails now on what would only show at sign-off:
# an unconstrained endpoint, an illegal macro or a supply that is not connected.
with_output_to_variable setup_report { check_setup -verbose }
if { [string trim $setup_report] != "" } {
  puts $setup_report
  error "check_setup is not clean"
}

set core_box [[ord::get_db_block] getCoreArea]
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED} } {
    error "macro [$inst getName] is not fixed"
  }
  if { [$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax] } {
    error "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    if { $other == $inst } {
      continue
    }
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
}
puts "Placement gate: [llength $macros] macros legal, check_setup clean"

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
