source $::env(FLOW_LIB_DIR)/clock.tcl

# ledger register files
detach_macro_clocks {wclk rclk}
