# Global routing probe on a database after the tree: PROBE_ODB in, PROBE_OUT prefix out,
# PROBE_ITERATIONS overflow iterations, no layer adjustment. The tree's non-default rules are
# taken off, because with them the router keeps disabling them one net at a time and starting
# its iterations again. The congestion report lists at most 20,000 edges, so the run is judged
# by the total overflow of the final congestion table in the log, not by the report.
set_thread_count 4
read_db $::env(PROBE_ODB)
set_global_routing_layer_adjustment Metal2-Metal5 0
set_routing_layers -signal Metal2-Metal5
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
catch {global_route -congestion_iterations $::env(PROBE_ITERATIONS) -verbose \
  -congestion_report_file $::env(PROBE_OUT)_congestion.rpt} result
puts "global_route_probe: $result"
write_db $::env(PROBE_OUT)_grt.odb
