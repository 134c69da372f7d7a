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
proc ::trim_window {sinks {slew_pins {}}} {
  sta::find_timing
  set window {}
  foreach corner {slow fast} {
    set arrivals [lsort -real [lmap pin $sinks { ::clock_arrival_ps $pin $corner max }]]
    lappend window [lindex $arrivals 0] [lindex $arrivals end]
  }
  set slew 0
  foreach pin [concat $sinks $slew_pins] {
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
proc ::trim_choose {driver sinks masters score_proc {slew_pins {}}} {
  set old_master [get_property [get_cells $driver] ref_name]
  set best $old_master
  set best_score [$score_proc [::trim_window $sinks $slew_pins]]
  foreach master $masters {
    if { [llength [get_lib_cells -quiet */$master]] == 0 } {
      continue
    }
    replace_cell [get_cells $driver] $master
    set score [$score_proc [::trim_window $sinks $slew_pins]]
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
}
dict for {driver sinks} $groups {
  if { ![dict exists $::trim_original $driver] } {
    dict set ::trim_original $driver [get_property [get_cells $driver] ref_name]
  }
}
lassign [::trim_report start $groups] min_slow max_slow min_fast max_fast
set trim_changes {}

# Clock gates and leaf roots drive only leaf buffers, so each stands for all the sinks below them,
# and its leaf buffers' inputs are held to the same slew.
set parents [dict create]
set parent_loads [dict create]
dict for {driver sinks} $groups {
  set input [get_pins -quiet $driver/A]
  if { [llength $input] == 0 || [string match macro_clock_buffer* $driver] } {
    continue
  }
  set parent [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] -filter "direction==output"]]]
  set parent_master [get_property [get_cells $parent] ref_name]
  if { ![string match ICG* $parent_master] && ![regexp {^clock_leaf_\d+_\d+_\d+$} $parent] } {
    continue
  }
  dict lappend parents $parent {*}$sinks
  dict lappend parent_loads $parent $input
}
dict for {parent sinks} $parents {
  if { ![dict exists $::trim_original $parent] } {
    dict set ::trim_original $parent [get_property [get_cells $parent] ref_name]
  }
}

# latest groups faster
# A group within 4 ps of the latest arrival tries a faster driver, as long as its slew holds, and
# the band moves down with the latest arrival.
proc ::trim_score_fast {window} {
  lassign $window early_slow late_slow early_fast late_fast slew
  return [expr { $slew > $::trim_slew_limit ? 1e9 : $late_slow }]
}
# A gate or leaf root is sped up only when every sink below it lies in the upper part of the window.
lassign [::trim_extremes $groups] min_slow max_slow
dict for {parent sinks} $parents {
  set master [get_property [get_cells $parent] ref_name]
  lassign [::trim_window $sinks] early_slow late_slow
  if { $late_slow < $max_slow - 4 || $early_slow < $max_slow - 40 || ![dict exists $::trim_faster $master] } {
    continue
  }
  set chosen [::trim_choose $parent $sinks [dict get $::trim_faster $master] ::trim_score_fast [dict get $parent_loads $parent]]
  if { $chosen ne $master } {
    lappend trim_changes [list $parent $master $chosen]
  }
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
# Gates and leaf roots first, then the leaf buffers for what is left.
dict for {parent sinks} $parents {
  set master [get_property [get_cells $parent] ref_name]
  lassign [::trim_window $sinks] early_slow late_slow early_fast late_fast
  if { ($early_slow >= $::trim_floor_slow && $early_fast >= $::trim_floor_fast) } {
    continue
  }
  set original [dict get $::trim_original $parent]
  if { ![dict exists $::trim_slower $original] } {
    continue
  }
  set chosen [::trim_choose $parent $sinks [concat [list $original] [dict get $::trim_slower $original]] ::trim_score_slow \
    [dict get $parent_loads $parent]]
  if { $chosen ne $master } {
    lappend trim_changes [list $parent $master $chosen]
  }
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
# macro clock pins below the floor
# A macro clock buffer drives its pins over a wire of a few microns, and a smaller buffer there soon
# breaks the slew limit. Where sizing cannot reach the floor, a delay cell and a second buffer of
# the same size go between the buffer and the pins, so the pins keep their slew and the delay cell
# sets the arrival. The new nets are a few microns long, and the router routes them after repair.
set ::trim_delay_cells {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R
  HB2xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
  HB4xp67_ASAP7_75t_R}
dict for {driver sinks} $groups {
  if { ![string match macro_clock_buffer* $driver] || [string match *_drive* $driver] } {
    continue
  }
  lassign [::trim_window $sinks] early_slow late_slow early_fast late_fast
  if { $early_slow >= $::trim_floor_slow && $early_fast >= $::trim_floor_fast } {
    continue
  }
  set master [dict get $::trim_original $driver]
  replace_cell [get_cells $driver] $master
  set box [[[ord::get_db_block] findInst $driver] getBBox]
  set location [list [expr { [$box xMin] / 1000.0 }] [expr { [$box yMin] / 1000.0 }]]
  insert_buffer -buffer_cell $master -net [get_nets -of_objects [get_pins $driver/Y]] -load_pins $sinks \
    -location $location -buffer_name ${driver}_drive -net_name ${driver}_drive_out
  set drive [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $sinks 0]] -filter "direction==output"]]]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects [get_pins $driver/Y]] -load_pins [get_pins $drive/A] \
    -location $location -buffer_name ${driver}_delay -net_name ${driver}_delay_out
  set delay [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $drive/A]] -filter "direction==output"]]]
  set chosen [::trim_choose $delay $sinks $::trim_delay_cells ::trim_score_slow]
  lappend trim_changes [list $driver $master "$master, $chosen, $master"]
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
