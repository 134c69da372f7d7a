# Functional mode, clk_core at 1 GHz

set core_period 1000
set constraints [file dirname [info script]]
source [file join $constraints clocks.tcl]

# scan off
# Functional mode holds the scan enable low, so every register captures its functional data.
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints ports.tcl]
