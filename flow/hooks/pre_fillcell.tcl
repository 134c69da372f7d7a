# Last repair on the routed database, with extracted parasitics

# extract_parasitics rewrites every wire of the block it runs on and drops the router's patches.
# We therefore extract in a session of its own, from a database file, and read its SPEF into
# every corner here.
proc read_extracted_parasitics { odb_file } {
  set spef_file [file rootname $odb_file].spef
  set commands "cd $::env(RESULTS_DIR)
read_db $odb_file
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef_file
file delete $::env(DESIGN_NAME).totCap"
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit << $commands >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef_file
  }
  file delete $spef_file
}

proc report_repair_figures { stage } {
  puts [format "Routed repair %s: setup %.1f ps, TNS %.1f ps (slow), hold %.1f ps (fast), %d max slew and %d max capacitance violations" \
    $stage [sta::worst_slack -scene slow -max] [sta::total_negative_slack -scene slow -max] \
    [sta::worst_slack -scene fast -min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Pins of each signal net, with the master and place of their cells
proc net_signatures { block } {
  set signatures [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# constraints with the built tree
set ::clock_tree_built 1
source $::env(IQM_SDC_FILE)

# Nets that repair changes are estimated from their global routes, or from placement where the
# router holds none. Every other net keeps the extracted parasitics read after the estimate.
global_route -start_incremental
if { [catch { estimate_parasitics -global_routing } message] } {
  puts "Routed repair: changed nets estimated from placement ($message)"
  estimate_parasitics -placement
}
read_extracted_parasitics $::env(RESULTS_DIR)/5_2_route.odb
report_repair_figures start

# state before repair
set block [ord::get_db_block]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set nets_before [net_signatures $block]

# clock tree held
set tree_objects {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  lappend tree_objects $net
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend tree_objects [$iterm getInst]
    }
  }
}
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

# Legalize only new and resized cells. Every other placed cell is locked meanwhile, so the
# wiring around it stays valid.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
       && [dict get $masters_before $name] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# wires of changed nets
set nets_after [net_signatures $block]
set changed_nets 0
dict for {name pins} $nets_after {
  if { [dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins } {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr changed_nets
}
puts "Routed repair: $added cells added, $resized resized, $removed removed, $changed_nets nets to route again"

global_route -end_incremental

if { [info exists ::env(IQM_REPAIR_DEVELOPMENT_STOP)] } {
  exit
}

# detailed route as in the route stage
set route_args [list -output_drc $::env(REPORTS_DIR)/5_3_fillcell_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log]
if { [env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] } {
  lappend route_args {*}$::env(DETAILED_ROUTE_ARGS)
} else {
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  lappend route_args -verbose 1 -drc_report_iter_step 5
}

# The router can stop with DRT-1231 on a pin of a net that repair did not touch, once its
# neighbours have changed. That net's wire is destroyed as well and the route is run again.
set route_start [clock seconds]
set cleared_pins {}
utl::teeStringBegin
while { [catch { detailed_route {*}$route_args } error_code] } {
  set route_log [utl::teeStringEnd]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
  if { $error_code ne "DRT-1231" || $pins eq {} } {
    error $error_code
  }
  foreach {match pin} $pins {
    if { $pin in $cleared_pins || ![regexp {^(.*)/([^/]+)$} $pin match inst_name term_name] } {
      error "DRT-1231 on pin $pin again"
    }
    lappend cleared_pins $pin
    if { $inst_name eq "PIN" } {
      set net [[$block findBTerm $term_name] getNet]
    } else {
      set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    puts "Routed repair: wire of [$net getName] destroyed for pin $pin"
  }
  utl::teeStringBegin
}
utl::teeStringEnd
puts "Routed repair: detailed route took [expr { ([clock seconds] - $route_start) / 60 }] min"
check_antennas -report_file $::env(REPORTS_DIR)/5_3_fillcell_antennas.log

# figures after repair
write_db $::env(RESULTS_DIR)/5_3_repair.odb
read_extracted_parasitics $::env(RESULTS_DIR)/5_3_repair.odb
file delete $::env(RESULTS_DIR)/5_3_repair.odb
report_repair_figures end
puts "Routed repair: $added cells added, $resized resized, $removed removed"
report_check_types -max_slew -max_capacitance -violators
