# Hand-off SDC of one mode, written from the routed block
# Environment: MODE (func or shift), ODB, SPEF, OUT (file), FLOW_HOME
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}

# libraries
suppress_message STA 1212
define_corners slow fast
foreach {corner pattern} {slow SS fast FF} {
  foreach flavour {LVT RVT SLVT} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${pattern}_nldm_*] {
      read_liberty -corner $corner $file
    }
  }
  foreach macro $macros {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# routed block
read_db $::env(ODB)
read_spef $::env(SPEF)

# constraints
# The port budgets count from the register nearest the mean clock arrival, which procedures of the
# sign-off tool find on the built tree. With both corners loaded they choose one register that is
# near the mean at SS and FF alike, and write_sdc names its clock pin as the reference.
set ::clock_tree_built 1
source [file dirname [info script]]/../constraints/$::env(MODE).sdc

# The timer's units are those of the kit's Liberty (ps, fF), and write_sdc gives no unit of its own,
# so the file states them.
set sdc_file $::env(OUT)
write_sdc -no_timestamp -digits 6 $sdc_file.body
set stream [open $sdc_file w]
puts $stream "set_units -time ps -capacitance fF"
set body [open $sdc_file.body]
puts -nonewline $stream [read $body]
close $body
close $stream
file delete $sdc_file.body

# contents
# Every kind of constraint that the mode sets must be in the file, and nothing that names a script.
set stream [open $sdc_file]
set text [read $stream]
close $stream
set missing {}
foreach command {create_clock set_clock_uncertainty set_propagated_clock set_input_delay set_output_delay
                 set_driving_cell set_load set_case_analysis set_timing_derate set_max_delay set_false_path} {
  set count [regexp -all -line "^$command " $text]
  puts [format "%-22s %5d" $command $count]
  if { $count == 0 } {
    lappend missing $command
  }
}
if { [llength $missing] } {
  puts "ERROR: $sdc_file has no $missing"
  exit 1
}
if { [regexp -line {^.*(source|at_mean_arrival|clock_arrival|/opt/signoff).*$} $text line] } {
  puts "ERROR: $sdc_file depends on a script: $line"
  exit 1
}
puts "Wrote $sdc_file"
