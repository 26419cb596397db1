# ECO on the routed database: slew, capacitance, setup and hold repair on sign-off's own
# parasitics of this database (ECO_PARASITICS, written by signoff's parasitics group). The
# flow's extraction read setup 0.45 ns better than sign-off on route-45's worst path, so a
# repair on it stopped short (run eco-45).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

# constraints again, so that the port budgets count from this tree's mean arrival; the SDC
# written after the tree kept its reference register, whose arrival had moved by 0.42 ns from
# the one that sign-off takes (hold from scan_in[4] in eco-45)
set ::clock_tree_built 1
read_sdc $::env(CHABAZITE_SDC)
set_propagated_clock [all_clocks]

foreach corner $::env(CORNERS) {
  set spef [glob -nocomplain $::env(ECO_PARASITICS)/${corner}_*.spef]
  if {[llength $spef] != 1} {
    error "eco: no single $corner parasitics file in $::env(ECO_PARASITICS)"
  }
  read_spef -corner $corner [lindex $spef 0]
}
puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/5_4_eco_before.rpt

# repair; nets that it creates or changes have no parasitics until they are routed again
source $::env(LAYER_PARASITICS_FILE)
remove_fillers
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
if {$::env(ECO_ROUTE) eq "guides"} {
  global_route -start_incremental
}
# the SDC holds test_mode at its functional value, which leaves the nets of the reset bypass
# constant and outside repair_design; their slew and capacitance limits hold in shift mode, and
# route-45 to eco-50 kept a sg13g2_nand2_1 on 0.49 pF (4.6 ns) there
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
puts "eco: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
detailed_placement
check_placement -verbose

# ECO_ROUTE guides: only the changed nets get new guides, and every other net keeps its
# guide, so that detailed routing follows the routes whose parasitics the repair saw.
# ECO_ROUTE global: the flow's global routing runs again on the repaired placement.
if {$::env(ECO_ROUTE) eq "guides"} {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
}

# detailed routing on its own routed wires did not converge (run route-45: 733,713 violations
# after two iterations with 5,601 nets rerouted), so every signal net loses its wires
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
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
