# Drivers, loads, port budgets and exceptions, shared by every mode

# drivers and loads
# A hand-off timing view is written without them (scripts/write_views.tcl), since the model
# would count the driver into every arc.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set register [at_mean_arrival clk_reg]

# ingress, south
set ingress [get_ports {in_valid in_sop in_eop in_port[*] in_dest[*] in_data[*]}]
set_input_delay {*}$core -max 400 $ingress
set_input_delay {*}$core -min 0 $ingress

# UpdateFC, south
set update_fc [get_ports {fc_valid fc_port[*] fc_vc[*] fc_type[*] fc_hdr[*] fc_data[*]}]
set_output_delay {*}$core -max 400 $update_fc
set_output_delay {*}$core -min 0 $update_fc

# crossbar, north
set crossbar [get_ports {xb_valid xb_sop xb_eop xb_dest[*] xb_err xb_nullify xb_data[*]}]
set_output_delay {*}$core -max 450 $crossbar
set_output_delay {*}$core -min 0 $crossbar

# arbiter link, north
set arbiter_in [get_ports {arb_req_credit[*] arb_gnt_valid arb_gnt_queue[*]}]
set arbiter_out [get_ports {arb_req_valid arb_req_queue[*] arb_req_dest[*] arb_req_cells[*]}]
set_input_delay {*}$core -max 550 $arbiter_in
set_input_delay {*}$core -min 0 $arbiter_in
set_output_delay {*}$core -max 550 $arbiter_out
set_output_delay {*}$core -min 0 $arbiter_out

# register port, west
set register_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register -max 4000 $register_in
set_input_delay {*}$register -min 0 $register_in
set_output_delay {*}$register -max 4000 $register_out
set_output_delay {*}$register -min 0 $register_out

# register port crossing
# The request and acknowledge cross through two-flop synchronizers, and the address, data and read data
# are held stable while they do. Every path between the domains therefore needs only a bound of one core
# cycle, measured without clock latency.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Same bound for the acknowledge and read data returning to clk_reg.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Same for the return direction.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# resets
# Each reset gets an input delay of 0 on its own clock so that check_setup sees it constrained.
# The bound below replaces the setup check that this would make.
set_input_delay {*}$core 0 [get_ports rst_core_n]
set_input_delay {*}$register 0 [get_ports rst_reg_n]
# Both resets are asynchronous at the pins and enter only the first stage of their reset synchronizers,
# so they are bounded like a crossing.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# scan, east
# Chain 15 holds the clk_reg registers. Scan data ports take 40% of their clock's period in every mode.
set core_scan [expr {0.4 * [get_property [get_clocks clk_core] period]}]
set register_scan [expr {0.4 * [get_property [get_clocks clk_reg] period]}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set_input_delay {*}$core -max $core_scan $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_input_delay {*}$register -max $register_scan [get_ports {scan_in[15]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$core -max $core_scan $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$register -max $register_scan [get_ports {scan_out[15]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[15]}]

# The scan enable is held by case analysis in both sign-off modes and settles long before any shift edge.
# It is timed on clk_core alone with no outside delay, so the flow buffers its tree to the 1 GHz check
# and reaches the clk_reg registers under the crossing bound.
set_input_delay {*}$core 0 [get_ports scan_en]
