# Clock arrivals at registers and macro clock pins, by corner

source $::env(IQM_FLOW_DIR)/clock/arrivals.tcl

set report_file [expr { [info exists ::env(REPORTS_DIR)] ? "$::env(REPORTS_DIR)/4_clock_arrivals.rpt" : "clock_arrivals.rpt" }]
set stream [open $report_file w]

puts [::update_arrivals]
foreach corner {slow fast} {
  set register_arrivals {}
  foreach pin [all_registers -clock_pins -clock [get_clocks clk_core]] {
    set arrival [::clock_arrival_ps $pin $corner max]
    if { $arrival eq "" } {
      error "no $corner clock arrival at [get_full_name $pin]"
    }
    lappend register_arrivals $arrival
  }
  set register_arrivals [lsort -real $register_arrivals]
  set count [llength $register_arrivals]
  set mean [expr { [tcl::mathop::+ {*}$register_arrivals] / $count }]
  puts $stream [format "%s registers %d min %.1f mean %.1f max %.1f ps" $corner $count [lindex $register_arrivals 0] $mean [lindex $register_arrivals end]]

  foreach entry $::macro_clock_pins {
    lassign $entry macro_name pin_name
    set arrival [::clock_arrival_ps [get_pins $macro_name/$pin_name] $corner max]
    puts $stream [format "%s macro %s/%s %.1f ps, %.1f ps ahead of the register mean" $corner $macro_name $pin_name $arrival [expr { $mean - $arrival }]]
  }
}
foreach entry $::macro_clock_choice {
  lassign $entry macro_name net_name count launch_mean net_arrival
  set pin_name [expr { [llength [get_pins -quiet $macro_name/clk]] ? "clk" : "wclk" }]
  set arrival [::clock_arrival_ps [get_pins $macro_name/$pin_name] fast max]
  puts $stream [format "fast macro %s on %s, %.1f ps ahead of its %d neighbouring registers (%.1f ps mean)" $macro_name $net_name [expr { $launch_mean - $arrival }] $count $launch_mean]
}
set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match hold* [$inst getName]] } {
    incr hold_buffers
  }
}
puts $stream "hold buffers $hold_buffers"
close $stream
puts [exec cat $report_file]
