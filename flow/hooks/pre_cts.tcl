# Clock tree preparation

# clock wire estimate
# The platform estimates clock wires at 51 ohm/um. On run t19's tree an M5 estimate put every sink
# 11 to 48 ps later than its extracted arrival after routing, with the spines mostly on M6, sides and
# branches on M4 to M6 and leaf nets on M2 and M3. Of the single-layer estimates M7's (12.5 ohm/um,
# 0.147 fF/um) came closest: 86% of sinks within 10 ps, mean +1.3 ps, range -14.6 to +19.3 ps.
set_wire_rc -clock -layer M7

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
