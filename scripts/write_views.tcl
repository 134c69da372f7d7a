# Hand-off timing view of one corner, and the abstract LEF
#
# One corner is loaded per session, because with several loaded the fast view took the slow
# clock-to-output. The view is written from the functional constraints without the ports' driving
# cells, which write_timing_model would otherwise count into every arc.
# Environment: CORNER, ODB, SPEF, OUT (folder), NAME, FLOW_HOME; LEF=1 also writes the abstract.
set corner $::env(CORNER)
source [file dirname [info script]]/read_corner.tcl
read_db $::env(ODB)
set ::timing_view 1
source [file dirname [info script]]/../constraints/func.sdc
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(NAME)_$corner $::env(OUT)/$::env(NAME)_$corner.lib
if { [info exists ::env(LEF)] && $::env(LEF) } {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/$::env(NAME).lef
}
