# Clock trim on the routed, extracted block
#
# Routing makes the long tree wires faster than any estimate before it, and by different amounts per
# branch (runs t19 and t20), so the window of clock arrivals is closed here, on extracted parasitics.
# Only the last drivers change (leaf buffers and macro clock buffers), by size or threshold voltage.
# Every clock net keeps its pins, so the extracted parasitics stay valid while we choose.

source $::env(IQM_FLOW_DIR)/clock/arrivals.tcl

set ::trim_skew_limit 80
set ::trim_margin 6
# Sign-off holds clock pins to 60 ps of slew at the typical corner. Run t19 had 39 ps there and
# 46 ps at SS, so 70 ps at SS keeps about 5 ps in hand.
set ::trim_slew_limit 70

set ::trim_faster {
  BUFx12f_ASAP7_75t_L {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_SL}
  BUFx12f_ASAP7_75t_SL {BUFx16f_ASAP7_75t_SL}
  BUFx8_ASAP7_75t_L {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL}
}
set ::trim_slower {
  BUFx12f_ASAP7_75t_L {BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_R BUFx6f_ASAP7_75t_L
    BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_R BUFx4f_ASAP7_75t_R}
  BUFx8_ASAP7_75t_L {BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4f_ASAP7_75t_L
    BUFx4f_ASAP7_75t_R BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
}

# Registers and macro clock pins of clk_core, by the cell that drives their clock net
proc ::trim_groups {} {
  set groups [dict create]
  set pins [all_registers -clock_pins -clock [get_clocks clk_core]]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      foreach pin_name {clk rclk wclk} {
        if { [$inst findITerm $pin_name] ne "NULL" } {
          lappend pins [get_pins [$inst getName]/$pin_name]
        }
      }
    }
  }
  foreach pin $pins {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    dict lappend groups [get_full_name [get_cells -of_objects $driver]] $pin
  }
  return $groups
}

# Earliest and latest arrival at each corner, and the worst slew, of a group of sinks
proc ::trim_window {sinks} {
  sta::find_timing
  set window {}
  foreach corner {slow fast} {
    set arrivals [lsort -real [lmap pin $sinks { ::clock_arrival_ps $pin $corner max }]]
    lappend window [lindex $arrivals 0] [lindex $arrivals end]
  }
  set slew 0
  foreach pin $sinks {
    set slew [expr { max($slew, [get_property $pin slew_max]) }]
  }
  lappend window $slew
  return $window
}

proc ::trim_extremes {groups} {
  set extremes {1e9 0 1e9 0}
  dict for {driver sinks} $groups {
    lassign [::trim_window $sinks] early_slow late_slow early_fast late_fast
    lassign $extremes min_slow max_slow min_fast max_fast
    set extremes [list [expr { min($min_slow, $early_slow) }] [expr { max($max_slow, $late_slow) }] \
      [expr { min($min_fast, $early_fast) }] [expr { max($max_fast, $late_fast) }]]
  }
  return $extremes
}

proc ::trim_report {label groups} {
  lassign [::trim_extremes $groups] min_slow max_slow min_fast max_fast
  puts [format "Clock trim %s: SS insertion %.1f ps, skew %.1f ps; FF insertion %.1f ps, skew %.1f ps" \
    $label $max_slow [expr { $max_slow - $min_slow }] $max_fast [expr { $max_fast - $min_fast }]]
  return [list $min_slow $max_slow $min_fast $max_fast]
}

# Tries each master on a driver and keeps the best by the score procedure, or the old one.
proc ::trim_choose {driver sinks masters score_proc} {
  set old_master [get_property [get_cells $driver] ref_name]
  set best $old_master
  set best_score [$score_proc [::trim_window $sinks]]
  foreach master $masters {
    if { [llength [get_lib_cells -quiet */$master]] == 0 } {
      continue
    }
    replace_cell [get_cells $driver] $master
    set score [$score_proc [::trim_window $sinks]]
    if { $score < $best_score } {
      set best $master
      set best_score $score
    }
  }
  replace_cell [get_cells $driver] $best
  return $best
}

set groups [::trim_groups]
# A second round chooses again from the masters of the first.
if { ![info exists ::trim_original] } {
  set ::trim_original [dict create]
  dict for {driver sinks} $groups {
    dict set ::trim_original $driver [get_property [get_cells $driver] ref_name]
  }
}
lassign [::trim_report start $groups] min_slow max_slow min_fast max_fast
set trim_changes {}

# latest groups faster
# A group within 4 ps of the latest arrival tries a faster driver, as long as its slew holds, and
# the band moves down with the latest arrival.
proc ::trim_score_fast {window} {
  lassign $window early_slow late_slow early_fast late_fast slew
  return [expr { $slew > $::trim_slew_limit ? 1e9 : $late_slow }]
}
for { set pass 0 } { $pass < 4 } { incr pass } {
  lassign [::trim_extremes $groups] min_slow max_slow
  set top [expr { $max_slow - 4 }]
  set changed 0
  dict for {driver sinks} $groups {
    set master [get_property [get_cells $driver] ref_name]
    lassign [::trim_window $sinks] early_slow late_slow
    if { $late_slow < $top || ![dict exists $::trim_faster $master] } {
      continue
    }
    set chosen [::trim_choose $driver $sinks [dict get $::trim_faster $master] ::trim_score_fast]
    if { $chosen ne $master } {
      lappend trim_changes [list $driver $master $chosen]
      incr changed
    }
  }
  if { !$changed } {
    break
  }
}
lassign [::trim_report "after the latest groups" $groups] min_slow max_slow min_fast max_fast

# earliest groups slower
# The floor is the latest arrival less the limit and a margin for the routing of the changed cells.
# A driver is scored by how far its group stays below the floor at either corner, and a group may
# not become the latest.
set ::trim_floor_slow [expr { $max_slow - $::trim_skew_limit + $::trim_margin }]
set ::trim_floor_fast [expr { $max_fast - $::trim_skew_limit + $::trim_margin }]
set ::trim_ceiling_slow [expr { $max_slow - 1 }]
set ::trim_ceiling_fast [expr { $max_fast - 1 }]
proc ::trim_score_slow {window} {
  lassign $window early_slow late_slow early_fast late_fast slew
  if { $slew > $::trim_slew_limit || $late_slow > $::trim_ceiling_slow || $late_fast > $::trim_ceiling_fast } {
    return 1e9
  }
  set short [expr { max(0, $::trim_floor_slow - $early_slow) + max(0, $::trim_floor_fast - $early_fast) }]
  # Among drivers that reach the floor, the one that adds least delay wins.
  return [expr { $short > 0 ? 1000 + $short : $early_slow }]
}
# A resized driver changes the load on its parent net, and so its neighbours' arrivals, so the
# pass repeats while it changes anything.
for { set pass 0 } { $pass < 4 } { incr pass } {
  set changed 0
  dict for {driver sinks} $groups {
    set master [get_property [get_cells $driver] ref_name]
    lassign [::trim_window $sinks] early_slow late_slow early_fast late_fast
    if { ($early_slow >= $::trim_floor_slow && $early_fast >= $::trim_floor_fast) } {
      continue
    }
    set original [dict get $::trim_original $driver]
    if { ![dict exists $::trim_slower $original] } {
      continue
    }
    set chosen [::trim_choose $driver $sinks [concat [list $original] [dict get $::trim_slower $original]] ::trim_score_slow]
    if { $chosen ne $master } {
      lappend trim_changes [list $driver $master $chosen]
      incr changed
    }
  }
  if { !$changed } {
    break
  }
}
::trim_report "after the earliest groups" $groups
dict for {driver sinks} $groups {
  lassign [::trim_window $sinks] early_slow late_slow early_fast late_fast slew
  if { $early_slow < $::trim_floor_slow || $early_fast < $::trim_floor_fast } {
    puts [format "Clock trim: %s (%s) stays below the floor, %.1f ps at SS and %.1f ps at FF, slew %.1f ps" \
      $driver [get_property [get_cells $driver] ref_name] $early_slow $early_fast $slew]
  }
}
puts "Clock trim: [llength $trim_changes] drivers changed"
foreach change $trim_changes {
  puts "Clock trim: [join $change { }]"
}
