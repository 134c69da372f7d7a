# Register clock tree balance, by downsizing early tree buffers

# Every register is the same number of stages from the pin, but wire lengths differ by region, and
# clock gates are slower than the leaf roots that stand in for them. So the groups that arrive early
# get weaker buffers, which adds delay without adding stages. Taps take the coarse steps, and clock
# gates, leaf roots and leaf buffers the fine ones. Buffers are only made narrower, so the fixed tree cells keep
# their sites, and leaf buffers stop at BUFx8 to hold the slew at the registers. Leaf roots drive
# only leaf buffers fixed beside them, so they may go down to the delay cells (HB), which the
# platform otherwise bars. Taps stop at BUFx4f and gates at ICGx2, since their loads can move.
source $::env(IQM_FLOW_DIR)/clock/arrivals.tcl

set balance_target_quantile 0.9
set balance_tolerance 6
set balance_passes 30
set balance_steps {
  gate {ICGx4 ICGx3 ICGx2}
  tap {BUFx16f BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f}
  root {BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx3 BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67}
  leaf {BUFx12f BUFx10 BUFx8}
}

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Tree buffers by kind, each with the registers below it
proc ::balance_kind {inst} {
  set name [$inst getName]
  if { [string match ICG* [[$inst getMaster] getName]] } {
    return gate
  }
  if { [regexp {^clock_tap_} $name] } {
    return tap
  }
  if { [regexp {^clock_leaf_\d+_\d+_\d+$} $name] } {
    return root
  }
  if { [regexp {^clock_(gated_leaf_\d+|leaf_\d+_\d+_\d+_\d+)$} $name] } {
    return leaf
  }
  return ""
}

proc ::balance_sinks {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if { $output eq "NULL" } {
      set output [$inst findITerm GCLK]
    }
    if { $output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK" } {
      lappend pins {*}[::balance_sinks [$output getNet]]
    } else {
      lappend pins [$inst getName]
    }
  }
  return $pins
}

set buffers {}
foreach inst [$block getInsts] {
  set kind [::balance_kind $inst]
  if { $kind eq "gate" } {
    lappend buffers [list $inst $kind [::balance_sinks [[$inst findITerm GCLK] getNet]]]
  } elseif { $kind ne "" } {
    lappend buffers [list $inst $kind [::balance_sinks [[$inst findITerm Y] getNet]]]
  }
}

# The target is fixed from the first timing, at the 90th percentile of the register arrivals. A step
# that takes a buffer's latest register past it is undone, and that buffer stays where it was.
set target ""
set last_changes {}
set frozen {}
for { set pass 0 } { $pass < $balance_passes } { incr pass } {
  ::update_arrivals
  set register_arrival {}
  foreach pin [all_registers -clock_pins -clock [get_clocks clk_core]] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    dict set register_arrival [$inst getName] [::clock_arrival_ps $pin slow max]
  }
  set sorted [lsort -real [dict values $register_arrival]]
  if { $target eq "" } {
    set target [lindex $sorted [expr { int($balance_target_quantile * ([llength $sorted] - 1)) }]]
  }
  puts [format "Clock balance: pass %d, registers %.1f to %.1f ps, target %.1f ps" \
    $pass [lindex $sorted 0] [lindex $sorted end] $target]
  set latest {}
  foreach entry $buffers {
    set buffer_latest 0
    foreach name [lindex $entry 2] {
      if { [dict exists $register_arrival $name] && [dict get $register_arrival $name] > $buffer_latest } {
        set buffer_latest [dict get $register_arrival $name]
      }
    }
    lappend latest $buffer_latest
  }

  # undo overshoots of the last pass
  set undone 0
  foreach entry $buffers arrival $latest {
    set inst [lindex $entry 0]
    if { [dict exists $last_changes [$inst getName]] && $arrival > $target + $balance_tolerance } {
      replace_cell [$inst getName] [dict get $last_changes [$inst getName]]
      dict set frozen [$inst getName] 1
      incr undone
    }
  }
  set last_changes {}
  if { $undone } {
    puts "Clock balance: $undone steps undone"
    continue
  }

  # Taps move first, and a buffer below a tap that moved waits for the next pass.
  set changed 0
  foreach kind {tap gate root leaf} {
    set kind_changed 0
    foreach entry $buffers arrival $latest {
      lassign $entry inst entry_kind
      if { $entry_kind ne $kind || $target - $arrival <= $balance_tolerance || [dict exists $frozen [$inst getName]] } {
        continue
      }
      set steps [dict get $balance_steps $kind]
      set old_master [[$inst getMaster] getName]
      set position [lsearch -exact $steps [regsub {_ASAP7_75t_L$} $old_master ""]]
      if { $position < 0 || $position == [llength $steps] - 1 } {
        continue
      }
      replace_cell [$inst getName] [lindex $steps [expr { $position + 1 }]]_ASAP7_75t_L
      dict set last_changes [$inst getName] $old_master
      incr kind_changed
    }
    incr changed $kind_changed
    if { $kind_changed } {
      break
    }
  }
  if { !$changed } {
    break
  }
}
::update_arrivals
puts [format "Clock balance: %d passes" $pass]

# arrivals by tap region and by kind of leaf, for the run records
set register_arrival {}
foreach pin [all_registers -clock_pins -clock [get_clocks clk_core]] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  dict set register_arrival [$inst getName] [::clock_arrival_ps $pin slow max]
}
set groups {}
foreach entry $buffers {
  lassign $entry inst kind names
  set name [$inst getName]
  if { $kind eq "tap" && [regexp {^clock_tap_(\d+)_(\d+)_} $name -> channel half] } {
    foreach register $names {
      if { [dict exists $register_arrival $register] } {
        dict lappend groups "channel $channel half $half" [dict get $register_arrival $register]
      }
    }
  }
  if { $kind eq "leaf" } {
    set leaf_kind [expr { [string match clock_gated_leaf_* $name] ? "gated leaves" : "ungated leaves" }]
    foreach register $names {
      if { [dict exists $register_arrival $register] } {
        dict lappend groups $leaf_kind [dict get $register_arrival $register]
      }
    }
  }
}
foreach group [lsort [dict keys $groups]] {
  set values [lsort -real [dict get $groups $group]]
  set count [llength $values]
  puts [format "Clock balance: %-20s %5d registers, %.1f / %.1f / %.1f / %.1f ps (min, 5%%, 95%%, max)" $group $count \
    [lindex $values 0] [lindex $values [expr { $count / 20 }]] [lindex $values [expr { $count - 1 - $count / 20 }]] [lindex $values end]]
}
