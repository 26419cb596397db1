# antenna violations that the rounds of flow/antenna_route.tcl leave, repaired on the ECO stage's
# routed and filled database, after diodes at the gate pins near a limit (flow/antenna_near.tcl):
# the fillers come out to make room for the diodes and go back after
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] detail_route_args.tcl]
remove_fillers
source [file join [file dirname [info script]] antenna_near.tcl]

set violations [check_antennas]
puts "antenna_eco: $violations nets break an antenna rule after the antenna rounds and the diodes near a limit"

# each repair aims further below the limit, because the routing after it can lengthen the wires
set margin 10
set rounds 0
while {$rounds < 3 && $violations > 0} {
  repair_antennas -ratio_margin $margin
  detailed_route {*}$detail_route_args
  set violations [check_antennas]
  incr rounds
  incr margin 10
}
puts "antenna_eco: $violations nets break an antenna rule after $rounds rounds"
filler_placement $::env(FILL_CELLS)
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

if {![design_is_routed]} {
  error "antenna_eco: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
