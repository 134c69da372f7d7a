# Insertion delay and skew over every register and macro clock pin of clk_core, at one corner
#
# The sign-off command counts registers only, while the macros are clocked on purpose ahead of
# them, so this check takes both. Insertion delay is the latest arrival from the clk_core pin
# (including its driving cell), and skew is the latest less the earliest.
# Environment: CORNER (slow or fast), ODB, SPEF, SDC, and the limits INSERTION_PS and SKEW_PS.

set corner $::env(CORNER)
source [file dirname [info script]]/read_corner.tcl
read_db $::env(ODB)
source $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/../flow/clock/arrivals.tcl
::update_arrivals

set arrivals {}
foreach pin [all_registers -clock_pins -clock [get_clocks clk_core]] {
  lappend arrivals [list [::clock_arrival_ps $pin $corner max] [get_full_name $pin]]
}
set register_count [llength $arrivals]
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach pin_name {clk rclk wclk} {
    if { [$inst findITerm $pin_name] ne "NULL" } {
      lappend arrivals [list [::clock_arrival_ps [get_pins [$inst getName]/$pin_name] $corner max] [$inst getName]/$pin_name]
    }
  }
}
set macro_count [expr { [llength $arrivals] - $register_count }]
foreach entry $arrivals {
  if { [lindex $entry 0] eq "" } {
    puts "FAIL clock_tree $corner: no clock arrival at [lindex $entry 1]"
    exit 1
  }
}
set arrivals [lsort -real -index 0 $arrivals]
set earliest [lindex $arrivals 0]
set latest [lindex $arrivals end]
set insertion [lindex $latest 0]
set skew [expr { $insertion - [lindex $earliest 0] }]
set verdict [expr { $insertion <= $::env(INSERTION_PS) && $skew <= $::env(SKEW_PS) ? "PASS" : "FAIL" }]
puts [format "%s clock_tree %s: %d registers and %d macro clock pins, insertion %.1f ps (limit %s, at %s), skew %.1f ps (limit %s, earliest %s)" \
  $verdict $corner $register_count $macro_count $insertion $::env(INSERTION_PS) [lindex $latest 1] $skew $::env(SKEW_PS) [lindex $earliest 1]]
exit [expr { $verdict eq "PASS" ? 0 : 1 }]
