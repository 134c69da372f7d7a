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
# The scan enable is held by case analysis in both sign-off modes and only changes between shift and
# capture cycles at the 100 MHz shift clock. Timed against the 1 ns core clock it would send repair after a
# 10,000-pin net that never switches in functional mode, so the flow gives it half a shift period.
set_max_delay 5000 -from [get_ports scan_en]

# scan inputs
# An SDFH flop takes SI only while scan_en is high, which happens in shift mode at the 100 MHz shift
# clock and never in functional mode (func.sdc holds scan_en at 0). Timed at 1 GHz here, the shift
# steps held 45 ps of false setup misses in run t8 and took the repair's passes, so the flow gives
# them the shift period. Hold on them is still repaired. The shift simulation checks the chains.
# The scan flops exist only from the floorplan on, so synthesis sees none.
set scan_inputs [get_pins -quiet -hierarchical */SI]
if {[llength $scan_inputs]} {
    set_max_delay 10000 -to $scan_inputs
}

# macro inputs
# Hold at the macro inputs came out up to 28 ps worse in sign-off than in the flow's estimate (run
# t10), against about 11 ps at the registers, so the flow repairs them with 10 ps more uncertainty.
# Their clock pins exist on the tree only after the post-tree hook has hung them there.
# An uncertainty on a pin replaces the clock's for both checks, so the setup figure is given again.
# With -hold alone, setup at the macro inputs was timed with none, 30 ps better than sign-off (run t15).
set macro_clock_pins [get_pins -quiet {*.u_ram/clk *.u_ram/wclk *.u_ram/rclk}]
if {[llength $macro_clock_pins]} {
    set_clock_uncertainty -setup 30 $macro_clock_pins
    set_clock_uncertainty -hold 18 $macro_clock_pins
}
