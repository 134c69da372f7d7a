# Clock tree preparation

# clock wire estimate
# The platform estimates clock wires at 51 ohm/um, but the tree is routed on M4 and above (M5 has
# about 19 ohm/um), so sized against the default the tree came out far deeper than it needs to be.
set_wire_rc -clock -layer M5

# macro clock pins
# The tree builder would put the 28 macro clock pins on a tree of their own, balanced apart from the
# registers. We take them off the clock net here and hang them on the register tree once it is built
# (flow/clock/macro_clocks.tcl), ahead of the registers that launch into them.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if { $pin_name ni {clk rclk wclk} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getName] ne "clk_core" } {
      error "macro clock pin [$inst getName]/$pin_name is not on clk_core"
    }
    lappend ::macro_clock_pins [list [$inst getName] $pin_name]
    $iterm disconnect
  }
}
if { [llength $::macro_clock_pins] != 28 } {
  error "found [llength $::macro_clock_pins] macro clock pins, expected 28"
}
puts "Clock tree: [llength $::macro_clock_pins] macro clock pins taken off clk_core until the register tree is built"

# register tree of our own
if { $::env(IQM_CLOCK_TRUNK) } {
  source $::env(IQM_FLOW_DIR)/clock/trunk.tcl
}
