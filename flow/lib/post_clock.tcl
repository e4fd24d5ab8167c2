# port budgets count from the mean arrival of the tree, which the
# constraints find only once the tree is built
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew -digits 1

repair_timing_helper -setup

# input ports leave about 100 ps at the slow corner for the hold delay that
# the fast corner asks, so hold buffers are not taken from RVT, whose delay
# grows most from fast to slow
set slow_buffers [get_lib_cells */BUF*_ASAP7_75t_R]
set_dont_use $slow_buffers
repair_timing_helper -hold
unset_dont_use $slow_buffers
repair_timing_helper -setup

# the functional constraints hold scan_en constant, so repair passes its
# tree by, but its slew is held to the limit in every mode
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design_helper
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose
