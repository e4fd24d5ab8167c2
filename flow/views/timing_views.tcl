source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_DB)
set corner $::env(CORNERS)
set name [[ord::get_db_block] getName]

# the port budgets are measured on the extracted tree, and a load set after
# the parasitics is timed wrongly until they are read again
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# the model carries the tree's latency; the source latency is the level above's
set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $corner $::env(VIEW_DIR)/${name}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
}
