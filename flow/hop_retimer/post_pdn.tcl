# the keep-outs at the partition edges were for the grid alone, so the router
# may use M5 and M6 there
foreach obstruction $::grid_keepouts {
  odb::dbObstruction_destroy $obstruction
}

source $::env(TOP_DIR)/pins.tcl
