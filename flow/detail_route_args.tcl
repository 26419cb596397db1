# options of every detailed routing run, as the stock step gives them
set detail_route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log]
if {[info exists ::env(OR_SEED)] && $::env(OR_SEED) ne ""} {
  lappend detail_route_args -or_seed $::env(OR_SEED)
}
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] && $::env(DETAILED_ROUTE_END_ITERATION) ne ""} {
  lappend detail_route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
lappend detail_route_args -verbose 1 -drc_report_iter_step 5
