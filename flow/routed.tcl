# Procedures of the routed repair and the ECO

# Extraction rewrites every wire of the block it runs on and drops the router's patches, so it runs
# in a session of its own on a database file. Its SPEF is read into every corner here.
proc read_extracted_parasitics { odb_file spef_file } {
  set commands "read_db $odb_file
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef_file
file delete $::env(DESIGN_NAME).totCap"
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit << $commands >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef_file
  }
}

# Libraries, a routed database, the constraints with the built tree, and the wire estimates, read
# at the top level as a stage script would. Returns the block.
proc read_routed_database { odb_file } {
  uplevel #0 [list source $::env(SCRIPTS_DIR)/read_liberty.tcl]
  read_db $odb_file
  set ::clock_tree_built 1
  uplevel #0 [list source $::env(IQM_SDC_FILE)]
  uplevel #0 [list source $::env(PLATFORM_DIR)/setRC.tcl]
  return [ord::get_db_block]
}

proc report_routed_figures { label stage } {
  puts [format "%s %s: setup %.1f ps, TNS %.1f ps (slow), hold %.1f ps (fast), %d max slew and %d max capacitance violations" \
    $label $stage [sta::worst_slack -scene slow -max] [sta::total_negative_slack -scene slow -max] \
    [sta::worst_slack -scene fast -min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# The kit draws each cell alike in its three threshold voltages apart from the implant layer, so a
# swap between them keeps the pins and every wire on them.
proc cell_footprint { master_name } {
  return [regsub {_ASAP7_75t_(L|R|SL)$} $master_name {}]
}

# Clock nets and the buffers that drive them, held while the repair runs. Clock gates stay free,
# because the repair cannot buffer an enable net whose load is a held cell (RSZ-3006 on a gate with
# clones in run t21). Every ICG is barred from use, so none is resized.
proc clock_tree_objects { block } {
  set objects {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    lappend objects $net
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]] } {
        lappend objects [$iterm getInst]
      }
    }
  }
  return $objects
}

# Pins of each signal net, with the footprint and place of their cells
proc net_signatures { block } {
  set signatures [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [cell_footprint [[$inst getMaster] getName]] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Wires of the nets whose pins changed or moved, returning their number
proc destroy_changed_wires { block nets_before } {
  set changed 0
  dict for {name pins} [net_signatures $block] {
    if { [dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins } {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  return $changed
}

# Only new cells and cells of a new size move. Every other placed cell is locked meanwhile, so the wiring
# around it stays valid.
proc legalize_changed { block masters_before } {
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
         && [cell_footprint [dict get $masters_before $name]] eq [cell_footprint [[$inst getMaster] getName]] } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# The number of violations in a detailed route's report, and the names of the signal nets in them,
# whose wires the next round destroys and routes again. The router leaves violations that its last iterations cannot clear (48 after the
# routed repair of run t25, most where repair cells and the clk_reg root net meet other wires);
# routed from their global routes afresh, those nets get new paths. Supply nets and obstructions are
# left as they are. A report that cannot be read stops the round.
proc router_violation_nets { block drc_report } {
  if { ![file exists $drc_report] } {
    error "no detailed route report $drc_report"
  }
  set stream [open $drc_report]
  set text [read $stream]
  close $stream
  set violations [regexp -all {violation type:} $text]
  set names {}
  foreach {match sources} [regexp -all -inline {\n\s*srcs:([^\n]*)} "\n$text"] {
    foreach source [regexp -all -inline {\S+} $sources] {
      if { [regexp {^net:(.+)$} $source match name] && $name ni $names } {
        lappend names $name
      }
    }
  }
  if { $violations > 0 && [regexp -all {srcs:} $text] != $violations } {
    error "unparsed violations in $drc_report"
  }
  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      error "net $name of $drc_report not in the block"
    }
    if { ![$net isSpecial] } {
      lappend nets $name
    }
  }
  return [list $violations $nets]
}

# Detailed route with the route stage's arguments. The router can stop with DRT-1231 on a pin of a
# net that was not touched, once its neighbours have changed. That net's wire is destroyed as well
# and the route is run again.
proc route_changed_nets { block label drc_report } {
  set route_args [list -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze.log]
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
  set start [clock seconds]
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
      puts "$label: wire of [$net getName] destroyed for pin $pin"
    }
    utl::teeStringBegin
  }
  utl::teeStringEnd
  puts "$label: detailed route took [expr { ([clock seconds] - $start) / 60 }] min"
}
