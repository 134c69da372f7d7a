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

proc report_routed_figures { label stage } {
  puts [format "%s %s: setup %.1f ps, TNS %.1f ps (slow), hold %.1f ps (fast), %d max slew and %d max capacitance violations" \
    $label $stage [sta::worst_slack -scene slow -max] [sta::total_negative_slack -scene slow -max] \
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

# Wires of the nets whose pins changed or moved, returning their names
proc destroy_changed_wires { block nets_before } {
  set changed {}
  dict for {name pins} [net_signatures $block] {
    if { [dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins } {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    lappend changed $name
  }
  return $changed
}

# Only new and resized cells move. Every other placed cell is locked meanwhile, so the wiring
# around it stays valid.
proc legalize_changed { block masters_before } {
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
}

# Detailed route of the changed nets alone
# A detailed_route on the whole routed block ripped up and rerouted every net in its first two
# passes (45 min in run t16 and in its ECO), moved untouched nets such as the clock roots, and
# stopped with DRT-1231 on pins of untouched nets. So the changed nets are routed in a session of
# their own, in which every other net is held as fixed special wiring (flow/held_route.tcl), and
# their wires are copied back.
proc route_changed_nets { block label changed_nets drc_report } {
  if { ![llength $changed_nets] } {
    puts "$label: no net to route"
    return
  }
  set start [clock seconds]
  set scratch $::env(RESULTS_DIR)/held_route

  set route_args [list -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/held_route_maze.log]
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
    lappend route_args -verbose 1
  }

  # A marker against held wiring stays in every later pass, since that wiring cannot move. So the
  # router stops after 20 passes, and the held nets named in its markers are freed and routed with
  # the changed nets in the next round.
  lappend route_args -droute_end_iter 20

  # Nets can lose their wires without any change of their pins (three did in the routed repair on
  # run t16's database, most likely in the incremental global route), so every net left without
  # wires is routed as well.
  set routed_nets $changed_nets
  set unrouted 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] ne "NULL" || [$net getSigType] in {POWER GROUND}
         || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [$net getName] in $routed_nets } {
      continue
    }
    lappend routed_nets [$net getName]
    incr unrouted
  }
  if { $unrouted } {
    puts "$label: $unrouted more nets without wires are routed too"
  }
  foreach round {1 2 3} {
    file delete -force $scratch $drc_report
    file mkdir $scratch
    write_def $scratch/held.def
    set stream [open $scratch/changed.txt w]
    puts $stream [join $routed_nets "\n"]
    close $stream
    set stream [open $scratch/route_args.txt w]
    puts $stream $route_args
    close $stream
    set ::env(IQM_HELD_DIR) $scratch
    exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit \
      $::env(IQM_FLOW_DIR)/held_route.tcl >@ stdout 2>@ stderr

    lassign [marker_nets $drc_report] markers marker_nets
    set freed {}
    foreach name $marker_nets {
      set net [$block findNet $name]
      if { $net ne "NULL" && ![$net isSpecial] && $name ni $routed_nets && $name ni $freed } {
        lappend freed $name
      }
    }
    if { $markers == 0 || ![llength $freed] || $round == 3 } {
      break
    }
    puts "$label: round $round left $markers markers, and [llength $freed] held nets in them are routed again"
    foreach name $freed {
      set wire [[$block findNet $name] getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
      }
    }
    lappend routed_nets {*}$freed
  }

  # wires back
  set routed_db [odb::dbDatabase_create]
  odb::read_db $routed_db $scratch/routed.odb
  set routed_block [[$routed_db getChip] getBlock]
  set copied 0
  foreach name $routed_nets {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      continue
    }
    set routed_wire [[$routed_block findNet $name] getWire]
    if { $routed_wire eq "NULL" } {
      if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
        error "$label: the router left net $name without wires"
      }
      continue
    }
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    copy_wire $routed_wire $net
    incr copied
  }
  odb::dbDatabase_destroy $routed_db
  file delete -force $scratch
  puts "$label: $copied nets routed with every other net held, in $round rounds and\
    [expr { ([clock seconds] - $start) / 60 }] min, $markers markers left"
  return $routed_nets
}

# Number of markers in a router report, and the nets that they name
proc marker_nets { report } {
  if { ![file exists $report] } {
    error "the router wrote no marker report $report"
  }
  set markers 0
  set nets {}
  set stream [open $report]
  while { [gets $stream line] >= 0 } {
    if { [string match "violation type:*" $line] } {
      incr markers
    } elseif { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
      foreach source [regexp -all -inline {\S+} $sources] {
        if { [string match "net:*" $source] } {
          lappend nets [string range $source 4 end]
        }
      }
    }
  }
  close $stream
  return [list $markers [lsort -unique $nets]]
}

# A wire of another database, copied opcode by opcode with objects found by name
proc copy_wire { source_wire net } {
  set block [$net getBlock]
  set tech [[$block getDataBase] getTech]
  set decoder [odb::dbWireDecoder]
  $decoder begin $source_wire
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set junctions [dict create]

  # The decoder gives a patch's corners only through arguments by reference, which Tcl cannot pass,
  # so they are read from the wire's own operands (opcode 14, then three operands).
  set patches {}
  for { set index 0 } { $index < [$source_wire length] } { incr index } {
    if { ([$source_wire getOpcode $index] & 31) == 14 } {
      lappend patches [list [$source_wire getData $index] [$source_wire getData [expr { $index + 1 }]] \
        [$source_wire getData [expr { $index + 2 }]] [$source_wire getData [expr { $index + 3 }]]]
    }
  }

  while { [set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE } {
    switch $opcode \
      $::odb::dbWireDecoder_PATH - \
      $::odb::dbWireDecoder_JUNCTION - \
      $::odb::dbWireDecoder_SHORT - \
      $::odb::dbWireDecoder_VWIRE {
        set layer [$tech findLayer [[$decoder getLayer] getName]]
        set type [$decoder getWireType]
        if { [$decoder peek] == $::odb::dbWireDecoder_RULE } {
          $decoder next
          set rule [[$decoder getRule] getNonDefaultRule]
          set rule [[$block findNonDefaultRule [$rule getName]] getLayerRule $layer]
        } else {
          set rule NULL
        }
        if { $opcode == $::odb::dbWireDecoder_PATH } {
          if { $rule eq "NULL" } {
            $encoder newPath $layer $type
          } else {
            $encoder newPath $layer $type $rule
          }
          continue
        }
        set junction [dict get $junctions [$decoder getJunctionValue]]
        if { $opcode == $::odb::dbWireDecoder_JUNCTION } {
          if { $rule eq "NULL" } {
            $encoder newPath $junction $type
          } else {
            $encoder newPath $junction $type $rule
          }
        } elseif { $opcode == $::odb::dbWireDecoder_SHORT } {
          $encoder newPathShort $junction $layer $type
        } else {
          $encoder newPathVirtualWire $junction $layer $type
        }
      } \
      $::odb::dbWireDecoder_POINT {
        lassign [$decoder getPoint] x y
        dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y]
      } \
      $::odb::dbWireDecoder_POINT_EXT {
        lassign [$decoder getPoint_ext] x y extension
        dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y $extension]
      } \
      $::odb::dbWireDecoder_VIA {
        set via [$block findVia [[$decoder getVia] getName]]
        if { $via eq "NULL" } {
          error "copy_wire: via [[$decoder getVia] getName] of net [$net getName] is not in the block"
        }
        dict set junctions [$decoder getJunctionId] [$encoder addVia $via]
      } \
      $::odb::dbWireDecoder_TECH_VIA {
        dict set junctions [$decoder getJunctionId] \
          [$encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]]
      } \
      $::odb::dbWireDecoder_RECT {
        $encoder addRect {*}[lindex $patches 0]
        set patches [lrange $patches 1 end]
      } \
      $::odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        $encoder addITerm [[$block findInst [[$iterm getInst] getName]] findITerm [[$iterm getMTerm] getName]]
      } \
      $::odb::dbWireDecoder_BTERM {
        $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
      } \
      default {
        error "copy_wire: opcode $opcode in net [$net getName]"
      }
  }
  $encoder end
}
