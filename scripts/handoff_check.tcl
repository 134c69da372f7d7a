# Worst slack of the hand-off views alone, at one corner, against a given figure
# Environment: NETLIST, SPEF, SDC, CORNER (slow or fast), CHECK (setup or hold), EXPECT_PS,
# TOLERANCE_PS, FLOW_HOME
set platform $::env(FLOW_HOME)/platforms/asap7
set pattern [dict get {slow SS fast FF} $::env(CORNER)]

# Every warning while the views are read is taken as an error, so that a constraint whose object
# is missing from the netlist stops the check instead of leaving paths untimed.
rename ::sta::sta_warn ::sta::sta_warn_reading
proc ::sta::sta_warn { id message } {
  error "warning $id while reading the views: $message"
}

# kit and macro Liberty of one corner
suppress_msg 1212
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${pattern}_nldm_*]] {
  read_liberty $file
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# hand-off netlist, SDC and SPEF
read_verilog $::env(NETLIST)
link_design iqm
read_sdc $::env(SDC)
read_spef $::env(SPEF)

rename ::sta::sta_warn {}
rename ::sta::sta_warn_reading ::sta::sta_warn

# sign-off settings
# Sign-off times on-chip variation with the SDC's derates, and checks recovery, removal and clock
# gating as well. None of these is an SDC command, so each timer has to be told.
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# parasitic annotation
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
puts [string trim $annotation]

# worst paths
report_checks -path_delay max -group_path_count 1 -digits 3 -format end
report_checks -path_delay min -group_path_count 1 -digits 3 -format end
set setup_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_ps [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "Worst setup slack at %s: %+.3f ps" $pattern $setup_ps]
puts [format "Worst hold slack at %s: %+.3f ps" $pattern $hold_ps]

# comparison
set measured [expr { $::env(CHECK) eq "setup" ? $setup_ps : $hold_ps }]
set difference [expr { $measured - $::env(EXPECT_PS) }]
set verdict [expr { abs($difference) <= $::env(TOLERANCE_PS) ? "PASS" : "FAIL" }]
puts [format "%s handoff_check %s %s at %s: %+.3f ps against %+.3f ps (difference %+.3f, tolerance %.3f)" \
  $verdict [file tail $::env(SDC)] $::env(CHECK) $pattern $measured $::env(EXPECT_PS) $difference $::env(TOLERANCE_PS)]
if { $verdict ne "PASS" } {
  exit 1
}
