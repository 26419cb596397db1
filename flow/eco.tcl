# ECO on the routed database: slew, capacitance, setup and hold repair with extracted parasitics.
# Detailed routing on a routed database did not converge (runs/route-45.rst, 733,713 violations
# after two iterations with 5,601 nets rerouted), so every signal net loses its wires here and
# the stages from global routing run again on the repaired placement. The result is written as
# the clock tree stage's database of the ECO's own work folder (make eco).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
}
puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/5_4_eco_before.rpt

# repair; nets that it creates have no parasitics until they are routed again
source $::env(PLATFORM_DIR)/setRC.tcl
remove_fillers
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
puts "eco: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
detailed_placement
check_placement -verbose

# every signal net is routed again
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "eco: $cleared nets lose their wires"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
