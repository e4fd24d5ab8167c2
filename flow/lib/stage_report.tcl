source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_ODB) $::env(STAGE_SDC)

estimate_parasitics -placement

report_design_area
report_cell_usage -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -format end -group_path_count 20 -digits 1
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout

# routability before the tree: global routes of the placed cells alone
if {[info exists ::env(STAGE_ROUTE)] && $::env(STAGE_ROUTE)} {
  source $::env(FASTROUTE_TCL)
  global_route -congestion_report_file $::env(REPORTS_DIR)/$::env(STAGE_ROUTE_REPORT) -allow_congestion
  report_wire_length -net * -global_route -summary
}
exit
