# Clock balance by delay cells at the gates and leaf roots

# The registers below one gate or leaf root arrive within a few ps of each other, but the taps above
# them are up to 60 ps apart (the control channel early, the outer channels late), and a gate's own
# delay follows the number of leaf buffers it drives. So each gate and leaf root gets a short chain
# of delay cells at its clock input, sized at the slow corner until its latest register is level
# with a common target. Nothing else in the tree is resized, so no group of registers moves apart.
source $::env(IQM_FLOW_DIR)/clock/arrivals.tcl

# Delay cells, with a first guess of their delay at the slow corner in ps. Each pass replaces the
# guess by the mean of what it measured.
set ::balance_delay [dict create HB4xp67_ASAP7_75t_L 75.0 HB3xp67_ASAP7_75t_L 60.0 HB2xp67_ASAP7_75t_L 47.0 \
  HB1xp67_ASAP7_75t_L 36.0 BUFx2_ASAP7_75t_L 25.0 BUFx4f_ASAP7_75t_L 22.0]
set ::balance_tolerance 3.0
set ::balance_pad_index 0

# Register clock pins below a net, through the leaf buffers
proc ::balance_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match BUF* [[$inst getMaster] getName]] && [string match clock_* [$inst getName]] } {
      lappend pins {*}[::balance_registers [[$inst findITerm Y] getNet]]
    } else {
      # Database names keep the netlist's escapes, which the timer's names drop.
      lappend pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
    }
  }
  return $pins
}

proc ::balance_latest {pins} {
  set latest ""
  foreach name $pins {
    set arrival [::clock_arrival_ps [dict get $::balance_pins $name] slow max]
    if { $latest eq "" || $arrival > $latest } {
      set latest $arrival
    }
  }
  return $latest
}

# Gates and leaf roots of clk_core, each with its clock input and the registers below it
proc ::balance_drivers {block} {
  set ::balance_pins [dict create]
  foreach pin [all_registers -clock_pins -clock [get_clocks clk_core]] {
    dict set ::balance_pins [get_full_name $pin] $pin
  }
  set drivers {}
  foreach inst [$block getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set input [$inst findITerm CLK]
      set output [$inst findITerm GCLK]
    } elseif { [regexp {^clock_leaf_\d+_\d+_\d+$} [$inst getName]] } {
      set input [$inst findITerm A]
      set output [$inst findITerm Y]
    } else {
      continue
    }
    set registers {}
    foreach name [::balance_registers [$output getNet]] {
      if { [dict exists $::balance_pins $name] } {
        lappend registers $name
      }
    }
    if { [llength $registers] } {
      lappend drivers [list $input $registers]
    }
  }
  return $drivers
}

# Delay cells in front of a driver's input, the one next to the input first
proc ::balance_chain {input} {
  set chain {}
  set net [$input getNet]
  while { 1 } {
    set pad ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [string match clock_pad_* [[$iterm getInst] getName]] } {
        set pad [$iterm getInst]
      }
    }
    if { $pad eq "" } {
      return $chain
    }
    lappend chain $pad
    set net [[$pad findITerm A] getNet]
  }
}

proc ::balance_add {block input master} {
  set name clock_pad_$::balance_pad_index
  incr ::balance_pad_index
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set pad_net [odb::dbNet_create $block ${name}_out]
  $pad_net setSigType CLOCK
  [$pad findITerm A] connect [$input getNet]
  $input disconnect
  $input connect $pad_net
  [$pad findITerm Y] connect $pad_net
  lassign [$input getAvgXY] found pin_x pin_y
  $pad setLocation $pin_x $pin_y
  $pad setPlacementStatus PLACED
}

proc ::balance_remove {input pad} {
  set tree_net [[$pad findITerm A] getNet]
  set pad_net [[$pad findITerm Y] getNet]
  $input disconnect
  $input connect $tree_net
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $pad_net
}

proc ::balance_errors {drivers target} {
  set errors {}
  foreach driver $drivers {
    lappend errors [expr { $target - [::balance_latest [lindex $driver 1]] }]
  }
  return $errors
}

# Each pass changes the chain of every driver whose latest register is off the target by more than
# the tolerance. It adds a delay cell, swaps the one next to the input for another kind, or removes
# it, whichever leaves the smallest error with the delays measured so far. An empty target means the
# latest register of the block. Returns the target.
proc ::balance_clock_tree {label target passes} {
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  ::update_arrivals
  set drivers [::balance_drivers $block]
  if { $target eq "" } {
    set target [expr { -[lindex [lsort -real [::balance_errors $drivers 0.0]] 0] }]
  }

  for { set pass 1 } { $pass <= $passes } { incr pass } {
    set changed 0
    set errors {}
    foreach driver $drivers {
      lassign $driver input registers
      set error_ps [expr { $target - [::balance_latest $registers] }]
      lappend errors $error_ps
      if { abs($error_ps) <= $::balance_tolerance } {
        continue
      }
      set chain [::balance_chain $input]
      set options {}
      dict for {master delay} $::balance_delay {
        lappend options [list add $master $delay]
      }
      if { [llength $chain] } {
        set next_delay [dict get $::balance_delay [[[lindex $chain 0] getMaster] getName]]
        lappend options [list remove "" [expr { -$next_delay }]]
        dict for {master delay} $::balance_delay {
          lappend options [list swap $master [expr { $delay - $next_delay }]]
        }
      }
      set best ""
      foreach option $options {
        set left [expr { abs($error_ps - [lindex $option 2]) }]
        if { $best eq "" || $left < [lindex $best 0] } {
          set best [list $left {*}$option]
        }
      }
      lassign $best left kind master
      if { $left >= abs($error_ps) - 1.0 } {
        continue
      }
      switch $kind {
        add {
          ::balance_add $block $input $master
        }
        remove {
          ::balance_remove $input [lindex $chain 0]
        }
        swap {
          [lindex $chain 0] swapMaster [[ord::get_db] findMaster $master]
        }
      }
      incr changed
    }
    set errors [lsort -real $errors]
    puts [format "Clock balance %s pass %d: error %.1f to %.1f ps, %d chains changed" $label $pass \
      [lindex $errors 0] [lindex $errors end] $changed]
    if { !$changed } {
      break
    }
    estimate_parasitics -placement
    ::update_arrivals

    # measured delay of each kind of cell
    set delays [dict create]
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if { [string match clock_pad_* $name] } {
        dict lappend delays [[$inst getMaster] getName] \
          [expr { [::clock_arrival_ps [get_pins $name/Y] slow max] - [::clock_arrival_ps [get_pins $name/A] slow max] }]
      }
    }
    dict for {master measured} $delays {
      dict set ::balance_delay $master [expr { [tcl::mathop::+ {*}$measured] / [llength $measured] }]
    }
  }

  detailed_placement
  estimate_parasitics -placement
  ::update_arrivals
  set errors [lsort -real [::balance_errors $drivers $target]]
  set pads 0
  foreach inst [$block getInsts] {
    if { [string match clock_pad_* [$inst getName]] } {
      incr pads
    }
  }
  puts [format "Clock balance %s: target %.1f ps at the slow corner, %d drivers, %d delay cells, error %.1f to %.1f ps after legalization" \
    $label $target [llength $drivers] $pads [lindex $errors 0] [lindex $errors end]]
  return $target
}
