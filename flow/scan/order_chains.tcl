# Scan chain order after the clock tree
#
# Each chain keeps the flops it was stitched with after placement, but they are re-ordered so that
# the clock arrival falls along the shift path. A shift then always launches from a flop clocked no
# earlier than the one that captures, so the chains need no hold buffers whatever the skew. Flops on
# one clock leaf arrive together, so they stay together in location order, and the leaves follow
# each other from the latest to the earliest.
source $::env(IQM_FLOW_DIR)/clock/arrivals.tcl

set band_height 2.16
set first_stage_pattern {u_\w*sync\w*\W+stage1(_reg)?\M}
set chain_file $::env(RESULTS_DIR)/scan_chains.txt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
::update_arrivals

# chains as stitched
set chains {}
set stream [open $chain_file]
while { [gets $stream line] >= 0 } {
  if { [string match "#*" $line] || $line eq "" } {
    continue
  }
  if { [regexp {^chain (\d+) (\S+) (\d+) (\S+) (\S+)$} $line -> index clock length scan_in scan_out] } {
    lappend chains [list $index $clock $scan_in $scan_out {}]
    continue
  }
  set inst [$block findInst $line]
  if { $inst eq "NULL" } {
    error "scan chain list names $line, which is not in the design"
  }
  set chain [lindex $chains end]
  lset chains end 4 [concat [lindex $chain 4] [list $inst]]
}
close $stream

# The output net of a flop, made if the flop had no load.
proc ::scan_output_net {block flop} {
  set pin [$flop findITerm QN]
  set net [$pin getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "[$flop getName]__scan"]
    $pin connect $net
  }
  return $net
}

set orders {}
set moved 0
foreach chain $chains {
  lassign $chain index clock scan_in scan_out flops

  # units: a synchronizer's first stage stays directly ahead of its second
  set units {}
  for {set position 0} {$position < [llength $flops]} {incr position} {
    set flop [lindex $flops $position]
    if { [regexp $first_stage_pattern [$flop getName]] } {
      lappend units [list $flop [lindex $flops [incr position]]]
    } else {
      lappend units [list $flop]
    }
  }

  # units by clock leaf, each leaf keyed by its latest arrival
  set leaves {}
  foreach unit $units {
    set leaf [[[lindex $unit end] findITerm CLK] getNet]
    dict lappend leaves [$leaf getName] $unit
  }
  set keyed {}
  dict for {leaf leaf_units} $leaves {
    set latest ""
    foreach unit $leaf_units {
      foreach flop $unit {
        set arrival [::clock_arrival_ps [get_pins [$flop getName]/CLK] fast max]
        if { $latest eq "" || $arrival > $latest } {
          set latest $arrival
        }
      }
    }
    set rows {}
    foreach unit $leaf_units {
      set box [[lindex $unit 0] getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set row [expr { ([$box yMin] + [$box yMax]) / 2 / round($band_height * $dbu) }]
      lappend rows [list $row [expr { $row % 2 ? -$x : $x }] $unit]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
      lappend ordered {*}[lindex $entry 2]
    }
    lappend keyed [list $latest $ordered]
  }
  set order {}
  foreach entry [lsort -real -decreasing -index 0 $keyed] {
    lappend order {*}[lindex $entry 1]
  }
  if { [llength $order] != [llength $flops] } {
    error "chain $index: ordered [llength $order] of [llength $flops] flops"
  }
  if { [regexp $first_stage_pattern [[lindex $order end] getName]] } {
    error "chain $index ends on synchronizer first stage [[lindex $order end] getName]"
  }

  # rewire the shift path
  set previous [[$block findBTerm $scan_in] getNet]
  set first_load [lindex [$previous getITerms] 0]
  if { [llength [$previous getITerms]] == 1 && [regexp {^BUF} [[[$first_load getInst] getMaster] getName]] } {
    set previous [[[$first_load getInst] findITerm Y] getNet]
  }
  foreach flop $order old $flops {
    if { $flop ne $old } {
      incr moved
    }
    set scan_pin [$flop findITerm SI]
    if { [$scan_pin getNet] ne $previous } {
      $scan_pin disconnect
      $scan_pin connect $previous
    }
    set previous [::scan_output_net $block $flop]
  }
  set out_net [[$block findBTerm $scan_out] getNet]
  set driver [$out_net getFirstOutput]
  if { $driver eq "NULL" } {
    error "chain $index: $scan_out has no driver"
  }
  set driver_input [[$driver getInst] findITerm A]
  if { $driver_input eq "NULL" } {
    error "chain $index: $scan_out is not driven by a buffer"
  }
  if { [$driver_input getNet] ne $previous } {
    $driver_input disconnect
    $driver_input connect $previous
  }
  lappend orders [list $index $clock $scan_in $scan_out $order]
}

# Buffers that fed only a shift input before the re-ordering now drive nothing.
set removed 0
set found 1
while { $found } {
  set found 0
  foreach inst [$block getInsts] {
    if { ![regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
      continue
    }
    set input_net [[$inst findITerm A] getNet]
    if { $input_net eq "NULL" || [$input_net getSigType] eq "CLOCK" } {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if { $net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set found 1
    }
  }
}

# chain list for the shift simulation
set stream [open $chain_file w]
puts $stream "# Scan chains of iqm, written by flow/scan/order_chains.tcl after the clock tree."
puts $stream "# Every SDFH flop shifts SI into QN inverted. A chain line gives index, clock, length, scan input and"
puts $stream "# scan output, and the flops follow from scan input to scan output."
foreach entry $orders {
  lassign $entry index clock scan_in scan_out order
  puts $stream "chain $index $clock [llength $order] $scan_in $scan_out"
  foreach flop $order {
    puts $stream [$flop getName]
  }
}
close $stream
utl::info FLW 916 "Ordered the scan chains by falling clock arrival: $moved flops moved, $removed idle buffers removed."
