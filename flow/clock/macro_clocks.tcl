# Macro clock pins on the register tree

# Each macro is clocked ahead of the registers that launch into it, so that its 50 ps input hold is
# met at the fast corner without a chain of hold buffers on every input. Both clock pins of a macro
# get a buffer of their own beside the pins, fed from the ungated tree net whose fast-corner arrival
# comes closest to the mean arrival of those registers less the lead and the buffer's delay. A
# second pass corrects each choice by the buffer delay measured in the first.
source $::env(IQM_FLOW_DIR)/clock/arrivals.tcl

set macro_lead 30
set search_radius 80
set buffer_delay 15
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [::update_arrivals]

# tree nets and their fast-corner arrival
set tree_nets {}
foreach inst [$block getInsts] {
  # Gated branches carry the gated net's name, and a macro must never hang behind a clock gate.
  if { ![regexp {^((clkbuf|delaybuf)_.*_(clk_core(_regs)?|clock_leaf_\d+_\d+_\d+)|clock_(trunk|tap|leaf)_\w+)$} [$inst getName]] } {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  if { $net eq "NULL" } {
    continue
  }
  set pin [get_pins [$inst getName]/Y]
  set arrival [::clock_arrival_ps $pin fast max]
  if { $arrival eq "" } {
    continue
  }
  set box [$inst getBBox]
  lappend tree_nets [list $net $arrival [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
puts "Macro clocks: [llength $tree_nets] tree nets to choose from"

# register clock pins and their places
set register_places {}
foreach pin [all_registers -clock_pins -clock [get_clocks clk_core]] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set box [$inst getBBox]
  lappend register_places [list [::clock_arrival_ps $pin fast max] [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# reference registers and choice of net, macro by macro
# The registers that launch into a macro sit in the channel beside its pins, so the registers within
# reach of the clock pin stand for them.
set macro_names [lsort -unique [lmap entry $::macro_clock_pins { lindex $entry 0 }]]
set ::macro_clock_choice {}
foreach macro_name $macro_names {
  set inst [$block findInst $macro_name]
  set clock_pin_name [expr { [$inst findITerm clk] ne "NULL" ? "clk" : "wclk" }]
  lassign [[$inst findITerm $clock_pin_name] getAvgXY] found pin_x pin_y

  set launch_arrivals {}
  foreach reach {40 80 160} {
    foreach entry $register_places {
      lassign $entry arrival x y
      if { abs($x - $pin_x) + abs($y - $pin_y) <= $reach * $dbu } {
        lappend launch_arrivals $arrival
      }
    }
    if { [llength $launch_arrivals] >= 20 } {
      break
    }
    set launch_arrivals {}
  }
  if { ![llength $launch_arrivals] } {
    error "no registers found near macro $macro_name"
  }
  set launch_mean [expr { [tcl::mathop::+ {*}$launch_arrivals] / [llength $launch_arrivals] }]
  set target [expr { $launch_mean - $macro_lead }]

  dict set macro_target $macro_name [list $target $pin_x $pin_y [llength $launch_arrivals] $launch_mean]
}

# Picks the tree net for a target arrival at the net, among those within reach of the pins.
proc ::nearest_tree_net {tree_nets target pin_x pin_y radius dbu} {
  foreach reach [list $radius [expr { 2 * $radius }] [expr { 4 * $radius }]] {
    set best ""
    foreach entry $tree_nets {
      lassign $entry net arrival x y
      if { (abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu) > $reach } {
        continue
      }
      set error_ps [expr { abs($arrival - $target) }]
      if { $best eq "" || $error_ps < [lindex $best 1] } {
        set best [list $net $error_ps $arrival]
      }
    }
    if { $best ne "" } {
      return $best
    }
  }
  error "no ungated tree net within [expr { 4 * $radius }] um of a macro clock pin at $pin_x $pin_y"
}

# first pass, with the estimated buffer delay
foreach macro_name $macro_names {
  lassign [dict get $macro_target $macro_name] target pin_x pin_y
  set inst [$block findInst $macro_name]
  set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_[regsub -all {\W} $macro_name _]"]
  set net_out [odb::dbNet_create $block "macro_clock_[regsub -all {\W} $macro_name _]"]
  $net_out setSigType CLOCK
  [$buffer findITerm Y] connect $net_out
  foreach entry $::macro_clock_pins {
    lassign $entry name pin_name
    if { $name eq $macro_name } {
      [$inst findITerm $pin_name] connect $net_out
    }
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set best [::nearest_tree_net $tree_nets [expr { $target - $buffer_delay }] $pin_x $pin_y $search_radius $dbu]
  [$buffer findITerm A] connect [lindex $best 0]
  dict set macro_buffer $macro_name $buffer
}
detailed_placement
estimate_parasitics -placement
::update_arrivals

# second pass, with each buffer's measured delay
foreach macro_name $macro_names {
  lassign [dict get $macro_target $macro_name] target pin_x pin_y count launch_mean
  set buffer [dict get $macro_buffer $macro_name]
  set buffer_name [$buffer getName]
  set measured [expr { [::clock_arrival_ps [get_pins $buffer_name/Y] fast max] - [::clock_arrival_ps [get_pins $buffer_name/A] fast max] }]
  set best [::nearest_tree_net $tree_nets [expr { $target - $measured }] $pin_x $pin_y $search_radius $dbu]
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [lindex $best 0]
  lappend ::macro_clock_choice [list $macro_name [[lindex $best 0] getName] $count $launch_mean [lindex $best 2]]
}
detailed_placement
estimate_parasitics -placement
