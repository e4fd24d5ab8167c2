# clock
create_clock -name clk -period 709 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the table RAMs and wheel register files have a typical view only, so their
# arcs take 10% either way in place of the 5% of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# functional mode holds the scan shift enable off, so the scan multiplexers
# and clock gate test enables carry no path.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# link, 320 ps outside and 40 ps in the top's port strip
set link_in [get_ports {rx_valid rx_flit*}]
set link_out [get_ports {tx_valid tx_flit*}]
set_input_delay {*}$outside -max 360 $link_in
set_input_delay {*}$outside -min 0 $link_in
set_output_delay {*}$outside -max 360 $link_out
set_output_delay {*}$outside -min 0 $link_out

# schedule count, 250 ps outside and 230 ps of wire at the top. The count
# register stands beside these pins, so a minimum of 0 filled its path with
# hold buffers; the top's port buffer and wire take at least 60 ps.
set count [get_ports sched_count*]
set_input_delay {*}$outside -max 480 $count
set_input_delay {*}$outside -min 60 $count

# crossbar, registered on both sides; the partition keeps 140 ps at its
# outputs and 180 ps at its inputs, where hold buffers for the fast corner
# must fit beside an ungated register's early clock at the slow one
set crossbar_in [get_ports {xb_in_next_valid xb_in_code*}]
set crossbar_out [get_ports {xb_out_next_valid* xb_out_next_dest* xb_out_code*}]
set_input_delay {*}$outside -max 509 $crossbar_in
set_input_delay {*}$outside -min 0 $crossbar_in
set_output_delay {*}$outside -max 549 $crossbar_out
set_output_delay {*}$outside -min 0 $crossbar_out

# register bus and status, registered on both sides; the partition keeps
# 180 ps either way, since the top's side is wire and a register, without
# the crossbar's select
set register_in [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set register_out [get_ports {cfg_ack cfg_rdata* ready}]
set_input_delay {*}$outside -max 509 $register_in
set_input_delay {*}$outside -min 0 $register_in
set_output_delay {*}$outside -max 509 $register_out
set_output_delay {*}$outside -min 0 $register_out

# reset from a top copy register, link code tied at the top
set_input_delay {*}$outside -max 170 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$outside -max 140 [get_ports link_id*]
set_input_delay {*}$outside -min 0 [get_ports link_id*]

# scan
set_input_delay {*}$outside -max 284 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 284 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
