# Worst paths by group of a placed database, at the slow corner with placement parasitics
# openroad -exit scripts/report_placed.tcl with ODB and SDC set; FLOW_HOME from the environment
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [concat [glob $platform/lib/NLDM/*_SS_nldm*.lib*] [glob $platform/lib/NLDM/fake*.lib]] {
  if { [regexp {_(RVT|LVT|SLVT)_SS|fake} $lib] && ![regexp {DFFHQN|FAKE} $lib] } {
    read_liberty $lib
  }
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max
report_tns
report_worst_slack -min
foreach group {clk_core clk_reg} {
  puts "== worst setup paths to $group"
  report_checks -path_delay max -to [get_clocks $group] -group_path_count 5 -format end
}
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
