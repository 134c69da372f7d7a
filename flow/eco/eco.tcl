# Revision B of iqm as an ECO on revision A's routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(IQM_FLOW_DIR)/routed.tcl

# Middle of a cell or a port
proc center { object } {
  set box [$object getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc middle { points } {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr { $x / [llength $points] }] [expr { $y / [llength $points] }]]
}

proc distance { first second } {
  return [expr { abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1]) }]
}

# Places of the cells and ports on a net, leaving out the cell given
proc net_points { net skip } {
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { $inst ne $skip && [$inst getPlacementStatus] ne "NONE" && [$inst getPlacementStatus] ne "UNPLACED" } {
      lappend points [center $inst]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend points [center $bterm]
  }
  return $points
}

# A new cell is placed at the patch's anchor from the start. The parasitics estimate fails for good
# (EST-0104) once an unplaced cell has been connected.
proc create_cell { block master name } {
  global eco_anchor eco_created
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}$eco_anchor
  $inst setPlacementStatus PLACED
  lappend eco_created $inst
  return $inst
}

# The net that a patch reference names: an existing net (the candidate nearest the patch), a new
# net, or a tie cell's output.
proc patch_net { block reference } {
  global eco_anchor eco_new_nets eco_created
  set kind [lindex $reference 0]
  if { $kind eq "new" } {
    set name [lindex $reference 1]
    if { ![dict exists $eco_new_nets $name] } {
      dict set eco_new_nets $name [odb::dbNet_create $block $name]
    }
    return [dict get $eco_new_nets $name]
  }
  if { $kind eq "const" } {
    set name eco_tie_[lindex $reference 1]
    if { ![dict exists $eco_new_nets $name] } {
      set master [[ord::get_db] findMaster [expr { [lindex $reference 1] ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L" }]]
      set tie [create_cell $block $master $name]
      set net [odb::dbNet_create $block $name]
      [$tie findITerm [expr { [lindex $reference 1] ? "H" : "L" }]] connect $net
      dict set eco_new_nets $name $net
    }
    return [dict get $eco_new_nets $name]
  }
  set best ""
  set best_distance ""
  foreach name [lrange $reference 1 end] {
    set net [$block findNet $name]
    if { $net eq "NULL" || [$net getSigType] eq "CLOCK" } {
      continue
    }
    foreach point [net_points $net NULL] {
      set gap [distance $point $eco_anchor]
      if { $best eq "" || $gap < $best_distance } {
        set best $net
        set best_distance $gap
      }
    }
  }
  if { $best eq "" } {
    error "ECO: none of the nets [lrange $reference 1 end] is in the database"
  }
  return $best
}

# libraries, database, constraints
set block [read_routed_database $::env(ECO_START)/6_final.odb]

# The incremental route starts ahead of the estimate, which otherwise finds no global routes in a
# routed database and leaves the parasitics in a state that the resizer refuses (EST-0104).
remove_fillers
global_route -start_incremental

# Parasitics
# Nets that the ECO changes are estimated from their global routes, every other net keeps revision
# A's extracted parasitics. The final report of revision A wrote them as 6_final.spef.
set spef_file $::env(ECO_START)/6_final.spef
estimate_parasitics -global_routing
if { [file exists $spef_file] } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef_file
  }
} elseif { [design_is_routed] } {
  read_extracted_parasitics $::env(ECO_START)/6_final.odb $::env(RESULTS_DIR)/6_0_start.spef
  set spef_file $::env(RESULTS_DIR)/6_0_start.spef
} else {
  puts "ECO: revision A is not routed, so every net is estimated from its global route"
}
report_routed_figures ECO start

# state before the ECO
set masters_before [dict create]
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
  dict set places_before [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}
set nets_before [net_signatures $block]

# Resizer set-up
# The resizer must be set up before the first edit by odb, or its parasitics estimate fails for good
# afterwards (EST-0104). A repair with every net held does that and changes nothing.
proc hold_nets { block hold } {
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      $net setDoNotTouch $hold
    }
  }
}
hold_nets $block 1
repair_design
hold_nets $block 0

# Patch
# The patch compares the two synthesized netlists register by register and maps the new cones
# onto the nets of this database by simulation. It is a Tcl list in eco_records. 6_0_synth.v is
# revision B's synthesized netlist under revision A's names for its anonymous clones, which
# sign-off's equivalence check reads.
set routed_netlist $::env(RESULTS_DIR)/6_0_start.v
write_verilog -remove_cells [find_physical_only_masters] $routed_netlist
set patch_file $::env(RESULTS_DIR)/6_0_patch.tcl
exec python3 $::env(IQM_FLOW_DIR)/eco/cone_patch.py --before $::env(ECO_SYNTH_BEFORE) \
  --after $::env(ECO_SYNTH_AFTER) --routed $routed_netlist --out $patch_file \
  --names $::env(RESULTS_DIR)/6_0_synth.v --liberty {*}$::env(SLOW_LIB_FILES) >@ stdout 2>@ stderr
source $patch_file

# The customer allows 300 changed cells in all, so a patch that alone needs more stops here.
set cell_budget 300
set patch_cells 0
foreach record $::eco_records {
  if { [lindex $record 0] in {gate flop remove} } {
    incr patch_cells
  }
}
if { $patch_cells > $cell_budget } {
  error "ECO: the patch needs $patch_cells cells, more than $cell_budget"
}

# The new cones are placed around the cells whose inputs they drive.
set endpoint_points {}
foreach record $::eco_records {
  switch [lindex $record 0] {
    connect {
      lappend endpoint_points [center [$block findInst [lindex $record 1]]]
    }
    port {
      lappend endpoint_points [center [$block findBTerm [lindex $record 1]]]
    }
  }
}
if { ![llength $endpoint_points] } {
  error "ECO: the patch changes no register or port of revision A"
}
set eco_anchor [middle $endpoint_points]
set eco_new_nets [dict create]
set eco_created {}
set new_flops {}
set old_nets {}

# new flops, as scan flops under their synthesized names
foreach record $::eco_records {
  if { [lindex $record 0] ne "flop" } {
    continue
  }
  lassign $record kind name master data_pin output_pin peers
  if { ![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} $master -> size vt] } {
    error "ECO: new register $name is a $master, which has no scan twin"
  }
  set flop [create_cell $block [[ord::get_db] findMaster SDFH${size}_ASAP7_75t_$vt] $name]
  lappend new_flops [list $flop [lrange $peers 1 end]]
  [$flop findITerm D] connect [patch_net $block [lindex $data_pin 1]]
  [$flop findITerm QN] connect [patch_net $block [lindex $output_pin 1]]
}

# new gates
foreach record $::eco_records {
  if { [lindex $record 0] ne "gate" } {
    continue
  }
  lassign $record kind name master connections
  set gate [create_cell $block [[ord::get_db] findMaster $master] $name]
  foreach connection $connections {
    [$gate findITerm [lindex $connection 0]] connect [patch_net $block [lindex $connection 1]]
  }
}

# changed registers, macro inputs and ports
foreach record $::eco_records {
  switch [lindex $record 0] {
    connect {
      lassign $record kind name pin reference
      set iterm [[$block findInst $name] findITerm $pin]
      lappend old_nets [$iterm getNet]
      $iterm disconnect
      $iterm connect [patch_net $block $reference]
    }
    port {
      # The port leaves its old driver and the buffers in between, which the sweep below removes
      # once nothing else reads them.
      lassign $record kind name reference
      set port [$block findBTerm $name]
      lappend old_nets [$port getNet]
      $port disconnect
      $port connect [patch_net $block $reference]
    }
    remove {
      # A register that revision B drops would have to leave its scan chain as well.
      error "ECO: revision B drops register [lindex $record 1], which this script does not handle"
    }
  }
}

# Old cones
# Gates whose outputs no longer reach anything are traced back to the first net that still has
# another load, and the resizer removes them with every other cell held. Removed by odb, they leave
# the resizer with stale pins (ORD-2018).
set dead [dict create]
while { [llength $old_nets] } {
  set net [lindex $old_nets 0]
  set old_nets [lrange $old_nets 1 end]
  if { [llength [$net getBTerms]] || [$net getSigType] eq "CLOCK" } {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } elseif { ![dict exists $dead [[$iterm getInst] getName]] } {
      incr loads
    }
  }
  if { $loads || $driver eq "" || [dict exists $dead [$driver getName]] || [[$driver getMaster] isBlock]
       || [regexp {^(SDF|DFF|ICG|DHL|DLL|TIE)} [[$driver getMaster] getName]] } {
    continue
  }
  dict set dead [$driver getName] 1
  foreach iterm [$driver getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      lappend old_nets [$iterm getNet]
    }
  }
}
set cells_before_sweep [llength [$block getInsts]]
foreach inst [$block getInsts] {
  if { ![dict exists $dead [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
eliminate_dead_logic
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
set removed_gates [expr { $cells_before_sweep - [llength [$block getInsts]] }]
if { $removed_gates != [dict size $dead] } {
  error "ECO: the resizer removed $removed_gates cells of the [dict size $dead] that the patch left without loads"
}

# First places
# Each new cell moves to the middle of the drivers of its inputs and the loads of its output, new
# cells taking their place from the previous pass.
foreach pass {1 2 3} {
  foreach inst $eco_created {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK} } {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if { $other_inst ne $inst && [$other isOutputSignal] != [$iterm isOutputSignal] } {
          lappend points [center $other_inst]
        }
      }
      if { [$iterm isOutputSignal] } {
        foreach bterm [$net getBTerms] {
          lappend points [center $bterm]
        }
      }
    }
    if { ![llength $points] } {
      set points [list $eco_anchor]
    }
    $inst setLocation {*}[middle $points]
  }
}

# Clock
# A new flop takes the clock leaf of the nearest register that shares its clock in revision B, among
# the leaves within 20 um whose registers keep 5 ps of setup and hold slack, or else the one of them
# with the most slack. The new sink reroutes the whole leaf net, which moved its arrival by about a
# picosecond in run t17 (-0.56 ps at u_egress.current_dest[2], +0.9 ps on revision A's leaf).
set leaf_margin 5.0
set leaf_reach [expr { 20 * [$block getDbUnitsPerMicron] }]
proc leaf_slack { leaf } {
  set worst 1e30
  foreach iterm [$leaf getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    foreach pin_iterm [$inst getITerms] {
      if { [[$pin_iterm getMTerm] getSigType] in {POWER GROUND} || [$pin_iterm getNet] eq "NULL" } {
        continue
      }
      set pin [get_pins -quiet [$inst getName]/[[$pin_iterm getMTerm] getName]]
      foreach property {slack_max slack_min} {
        set slack [get_property $pin $property]
        if { [string is double -strict $slack] } {
          set worst [expr { min($worst, $slack) }]
        }
      }
    }
  }
  return $worst
}
foreach entry $new_flops {
  lassign $entry flop peers
  set candidates {}
  foreach name $peers {
    set peer [$block findInst $name]
    if { $peer ne "NULL" } {
      lappend candidates [list [distance [center $peer] [center $flop]] $peer]
    }
  }
  if { ![llength $candidates] } {
    error "ECO: no register of the clock of [$flop getName] is in the database"
  }
  set best ""
  set best_slack -1e30
  set leaf_slacks [dict create]
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate gap peer
    if { $gap > $leaf_reach && $best ne "" } {
      break
    }
    set leaf [[$peer findITerm CLK] getNet]
    if { ![dict exists $leaf_slacks [$leaf getName]] } {
      dict set leaf_slacks [$leaf getName] [leaf_slack $leaf]
    }
    set slack [dict get $leaf_slacks [$leaf getName]]
    if { $slack > $best_slack } {
      set best $peer
      set best_slack $slack
      set best_gap $gap
    }
    if { $slack >= $leaf_margin } {
      break
    }
  }
  set leaf [[$best findITerm CLK] getNet]
  [$flop findITerm CLK] connect $leaf
  puts [format "ECO: %s on clock leaf %s of %s, %.1f um away, worst slack on the leaf %.1f ps (%d leaves tried)" \
    [$flop getName] [$leaf getName] [$best getName] [expr { double($best_gap) / [$block getDbUnitsPerMicron] }] \
    $best_slack [dict size $leaf_slacks]]
}

# Scan
# A new flop joins its chain right behind the nearest chain flop on its own clock leaf, so the shift
# order by falling clock arrival holds without hold buffers.
set chains {}
set stream [open $::env(ECO_START)/scan_chains.txt]
while { [gets $stream line] >= 0 } {
  if { [string match "#*" $line] || $line eq "" } {
    continue
  }
  if { [regexp {^chain (\d+) (\S+) (\d+) (\S+) (\S+)$} $line -> index clock length scan_in scan_out] } {
    lappend chains [list $index $clock $scan_in $scan_out {}]
  } else {
    set chain [lindex $chains end]
    lset chains end 4 [concat [lindex $chain 4] [list $line]]
  }
}
close $stream
foreach entry $new_flops {
  set flop [lindex $entry 0]
  set leaf [[$flop findITerm CLK] getNet]
  set best ""
  foreach iterm [$leaf getITerms] {
    set peer [$iterm getInst]
    if { $peer eq $flop || ![regexp {^SDF} [[$peer getMaster] getName]] } {
      continue
    }
    set gap [distance [center $peer] [center $flop]]
    if { $best eq "" || $gap < $best_distance } {
      set best $peer
      set best_distance $gap
    }
  }
  if { $best eq "" } {
    error "ECO: no scan flop shares the clock leaf [$leaf getName] of [$flop getName]"
  }
  set chain_index -1
  foreach chain $chains {
    incr chain_index
    set position [lsearch -exact [lindex $chain 4] [$best getName]]
    if { $position >= 0 } {
      break
    }
  }
  if { $position < 0 } {
    error "ECO: [$best getName] is in no scan chain"
  }
  lassign [lindex $chains $chain_index] index clock scan_in scan_out order
  if { $position == [llength $order] - 1 } {
    set next_input [[[[$block findBTerm $scan_out] getNet] getFirstOutput] getInst]
    set next_input [$next_input findITerm A]
  } else {
    set next_input [[$block findInst [lindex $order [expr { $position + 1 }]]] findITerm SI]
  }

  # Hold buffers on the shift path stay between the flop ahead and the new one.
  set shift_net [$next_input getNet]
  set net $shift_net
  while { [set driver [$net getFirstOutput]] ne "NULL" && [$driver getInst] ne $best } {
    if { ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]] } {
      error "ECO: the shift path after [$best getName] passes [[$driver getInst] getName]"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if { $driver eq "NULL" } {
    error "ECO: the chain list does not match the scan wiring after [$best getName]"
  }
  [$flop findITerm SE] connect [[$best findITerm SE] getNet]
  [$flop findITerm SI] connect $shift_net
  $next_input disconnect
  $next_input connect [[$flop findITerm QN] getNet]
  lset chains $chain_index 4 [linsert $order [expr { $position + 1 }] [$flop getName]]
  puts "ECO: [$flop getName] in scan chain $index after [$best getName]"
}
set stream [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $stream "# Scan chains of iqm revision B, written by flow/eco/eco.tcl from revision A's list."
puts $stream "# Every SDFH flop shifts SI into QN inverted. A chain line gives index, clock, length, scan input and"
puts $stream "# scan output, and the flops follow from scan input to scan output."
foreach chain $chains {
  lassign $chain index clock scan_in scan_out order
  puts $stream "chain $index $clock [llength $order] $scan_in $scan_out"
  foreach name $order {
    puts $stream $name
  }
}
close $stream

# The patched database must match revision B at every register and output, scan aside.
set patched_netlist $::env(RESULTS_DIR)/6_0_patched.v
write_verilog -remove_cells [find_physical_only_masters] $patched_netlist
exec python3 $::env(IQM_FLOW_DIR)/eco/cone_patch.py --check --inserted {scan_out*} --after $::env(ECO_SYNTH_AFTER) \
  --routed $patched_netlist --liberty {*}$::env(SLOW_LIB_FILES) >@ stdout 2>@ stderr

# Legalization
legalize_changed $block $masters_before

# Timing repair
# Repair may touch only the nets that the patch made or changed, other than clock nets, and the cells
# on them. Every other cell and net is held, so revision A stays as it was elsewhere. Pin swaps and
# gate cloning stay off because they stop on a held net (ODB-0372).
set nets_after_patch [net_signatures $block]
set open_nets 0
set open_cells [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net isSpecial] } {
    continue
  }
  if { [$net getSigType] eq "CLOCK" || ([dict exists $nets_before $name]
       && [dict get $nets_before $name] eq [dict get $nets_after_patch $name]) } {
    $net setDoNotTouch 1
    continue
  }
  incr open_nets
  foreach iterm [$net getITerms] {
    dict set open_cells [[$iterm getInst] getName] 1
  }
}
foreach inst [$block getInsts] {
  if { ![dict exists $open_cells [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
puts "ECO: $open_nets nets and [dict size $open_cells] cells open to repair"

repair_design -verbose
repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -verbose
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $::env(IQM_HOLD_SLACK_MARGIN) -verbose

hold_nets $block 0
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
legalize_changed $block $masters_before
report_routed_figures ECO repaired

# ECO_STOP_BEFORE_ROUTE ends the run here, for a trial on a database that is not routed yet.
if { [info exists ::env(ECO_STOP_BEFORE_ROUTE)] } {
  write_db $::env(RESULTS_DIR)/6_0_repaired.odb
  exit
}

# wires of changed nets
set rerouted [destroy_changed_wires $block $nets_before]
global_route -end_incremental

# Detailed route
set drc_report $::env(REPORTS_DIR)/6_0_eco_drc.rpt
route_changed_nets $block ECO $drc_report

# Antennas
# Rerouted long nets can break antenna rules again. Diodes go in as in the route stage, and the
# router runs once more.
if { [repair_antennas] } {
  route_changed_nets $block ECO $drc_report
}

# Violations that the router's last iterations could not clear: the signal nets they name are routed
# again from their global routes, at most twice (flow/routed.tcl, router_violation_nets).
for { set retry 1 } { $retry <= 2 } { incr retry } {
  lassign [router_violation_nets $block $drc_report] violations violating_nets
  if { $violations == 0 } {
    break
  }
  foreach name $violating_nets {
    set wire [[$block findNet $name] getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: $violations router violations, wires of [llength $violating_nets] nets routed again"
  route_changed_nets $block ECO $drc_report
}
puts "ECO: [lindex [router_violation_nets $block $drc_report] 0] router violations left"
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect

# revision B
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_START)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# counts and figures
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match FILLER* $name] } {
    continue
  }
  if { ![dict exists $masters_before $name] } {
    incr added
  } else {
    if { [dict get $masters_before $name] ne [[$inst getMaster] getName] } {
      incr resized
    }
    if { [dict get $places_before $name] ne [list [$inst getLocation] [$inst getOrient]] } {
      incr moved
    }
  }
}
set removed 0
dict for {name master} $masters_before {
  if { ![string match FILLER* $name] && [$block findInst $name] eq "NULL" } {
    incr removed
  }
}
read_extracted_parasitics $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/6_0_end.spef
report_routed_figures ECO end
puts "ECO done: $added cells added, $removed removed, $resized resized, $moved moved, $rerouted nets rerouted"
set changed_cells [expr { $added + $removed + $resized + $moved }]
if { $changed_cells > $cell_budget } {
  puts "ECO: $changed_cells changed cells, over the budget of $cell_budget"
}
