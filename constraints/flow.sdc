# Implementation constraints, functional clocks with the scan enable free

# The scan enable gets no case analysis here, so the flow times the shift paths with the functional
# ones and repairs their hold.
set core_period 1000

# The flow reads a copy of this file from its results folder first, so fall back to the folder of the
# original.
set constraints [file dirname [info script]]
if {![file exists [file join $constraints clocks.tcl]]} {
    set constraints [file dirname $::env(SDC_FILE)]
}

source [file join $constraints clocks.tcl]
source [file join $constraints ports.tcl]

# scan enable
# The scan enable is static in both sign-off modes, so here its tree only has to settle within a core
# cycle. Its path to the clk_reg registers keeps both clock latencies, where the crossing bound would
# count only the latency of the reference pin.
set_max_delay 1000 -from [get_ports scan_en] -to [get_clocks clk_reg]
