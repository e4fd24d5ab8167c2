# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]
set_clock_uncertainty -setup 20 [get_clocks {clk mgmt_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk mgmt_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the ledger register files have a typical view only, so their arcs take 10%
# either way in place of the 5% of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# shift mode holds the scan enable and test mode on, so every register takes
# its scan input, every clock gate is open and the reset pins bypass their
# synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set management [at_mean_arrival mgmt_clk]

# clk ports on the tester clock
set core_in [get_ports {link_*_rx_valid link_*_rx_flit* inject_valid inject_port* inject_flit* sched_count*}]
set core_out [get_ports {link_*_tx_valid link_*_tx_flit* eject_valid eject_flit*}]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out

# mgmt_clk ports on the tester clock
set register_in [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_out [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$management -max 4000 $register_in
set_input_delay {*}$management -min 0 $register_in
set_output_delay {*}$management -max 4000 $register_out
set_output_delay {*}$management -min 0 $register_out

# with the synchronizers bypassed, the core reset reaches the reset logic of
# every clk register. It stays asynchronous and is bounded to half a shift
# period with no hold check.
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# with the synchronizers bypassed, the management reset reaches the reset
# logic of every mgmt_clk register. It stays asynchronous and is bounded to
# half a shift period with no hold check.
set_max_delay 5000 -ignore_clock_latency -from [get_ports mgmt_rst_n]
set_false_path -hold -from [get_ports mgmt_rst_n]

# the register port crossings keep the bounds of functional mode, because
# their paths are the same. The clocks stay asynchronous, with no hold check.
set_max_delay 709 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks clk]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks mgmt_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks mgmt_clk]

# scan chains 0 to 38 on clk, chain 39 on mgmt_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 4000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$management -max 4000 [get_ports {scan_in[39]}]
set_input_delay {*}$management -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$management -max 4000 [get_ports {scan_out[39]}]
set_output_delay {*}$management -min 0 [get_ports {scan_out[39]}]
