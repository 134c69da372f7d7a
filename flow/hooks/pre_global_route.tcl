# Clock routing

# The tree was placed for wires on the upper layers, so clock nets stay on M4 and above, where pins allow.
set_routing_layers -clock M4-M7

# trunk rule
# The root net and the trunk of the register tree run up to 200 um across the core, and double
# spacing keeps coupling off them. Run t8 also doubled their width, and the router was left with
# about 260 rect-only violations on M4 and M5 that no iteration removed, so the width stays default.
create_ndr -name clock_trunk -spacing {M4:M7 *2}
set trunk_count 0
foreach net [[ord::get_db_block] getNets] {
  if { [regexp {^(clk_core|clknet_[0-3]_(\d+_)*clk_core(_regs)?|delaynet_\d+_clk_core|clock_trunk_\w+)$} [$net getName]] } {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_count
  }
}
puts "Clock routing: rule clock_trunk on $trunk_count trunk nets"
