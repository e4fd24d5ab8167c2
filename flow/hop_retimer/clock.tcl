source $::env(FLOW_LIB_DIR)/clock.tcl

# ledger register files
attach_macro_clocks

# port budgets count from the mean arrival of the tree, which the
# constraints find only once the tree is built
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
