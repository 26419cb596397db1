# antenna repair on the detailed routes, each round followed by detailed routing again
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_drt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] detail_route_args.tcl]
set rounds 0
while {$rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {
  repair_antennas
  detailed_route {*}$detail_route_args
  incr rounds
}
puts "antenna_route: $rounds rounds of antenna repair"
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log

if {![design_is_routed]} {
  error "antenna_route: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
