source $::env(FLOW_LIB_DIR)/scan.tcl

swap_to_scan scan_en
