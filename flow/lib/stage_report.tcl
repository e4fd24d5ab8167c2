source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_ODB) $::env(STAGE_SDC)

# behind the tree the clocks are propagated; wires are estimated from the
# placement, taken from the global routes, or extracted once routed
if {[info exists ::env(STAGE_CLOCKED)] && $::env(STAGE_CLOCKED)} {
  set_propagated_clock [all_clocks]
}
set parasitics placement
if {[info exists ::env(STAGE_PARASITICS)]} {
  set parasitics $::env(STAGE_PARASITICS)
}
switch $parasitics {
  placement {estimate_parasitics -placement}
  global_routing {estimate_parasitics -global_routing}
  extraction {extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing}
  default {error "report: no parasitics called $parasitics"}
}

report_design_area
report_cell_usage -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -format end -group_path_count 20 -digits 1
foreach corner $::env(CORNERS) {
  report_checks -path_delay min -scenes $corner -format end -group_path_count 10 -digits 1
}
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
if {[info exists ::env(STAGE_CLOCKED)] && $::env(STAGE_CLOCKED)} {
  report_clock_skew -digits 1
  report_clock_latency -digits 1
}

# routability before the tree: global routes of the placed cells alone
if {[info exists ::env(STAGE_ROUTE)] && $::env(STAGE_ROUTE)} {
  source $::env(FASTROUTE_TCL)
  global_route -congestion_report_file $::env(REPORTS_DIR)/$::env(STAGE_ROUTE_REPORT) -allow_congestion
  report_wire_length -net * -global_route -summary
}
exit
