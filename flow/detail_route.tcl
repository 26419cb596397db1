# Detailed routing without the antenna repair, whose rounds follow in flow/antenna_route.tcl
# from the database written here. A stopped antenna round then starts again from this
# database, not from global routing (run route-final-6, where the first round began after
# three hours of detailed routing).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] detail_route_args.tcl]
detailed_route {*}$detail_route_args

if {![design_is_routed]} {
  error "detail_route: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_drt.odb
