# Scan shift mode, both clocks at 100 MHz

set core_period 10000
set constraints [file dirname [info script]]
source [file join $constraints clocks.tcl]

# scan on
# Shift mode holds the scan enable high, so every register loads its scan input and every clock gate
# passes the clock.
set_case_analysis 1 [get_ports scan_en]

source [file join $constraints ports.tcl]
