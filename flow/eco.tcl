# ECO on the routed database: slew, capacitance, setup and hold repair with extracted parasitics,
# then routing of the changed nets. Run in the flow's environment (make eco); it reads the routed
# and filled database and writes 5_route.odb, from which the finish stage takes the GDS.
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
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/5_4_eco_before.rpt

# pins and locations of every net before the edits
proc net_signature {net} {
  set items {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    # a resized cell keeps its place but not its pin shapes
    lappend items "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[[$inst getMaster] getName]/[$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend items [$bterm getName]
  }
  return [lsort $items]
}
set before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set before [$net getName] [net_signature $net]
}

# edits
source $::env(PLATFORM_DIR)/setRC.tcl
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.05
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
remove_fillers

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.02
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose

# Detailed routing refuses to read back some wires that it wrote itself (DRT-1010, a
# non-orthogonal wire). In two trials on route-44's database it refused 87 and then 77 other
# nets, and each of them had an extended point in its wire, as 2,556 nets have.
# Those nets are routed again with the changed ones.
proc has_extended_point {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      return 1
    }
  }
  return 0
}

# nets whose pins changed or moved lose their wires and are routed again
set rerouted 0
set extended 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set wire [$net getWire]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} {
    if {$wire eq "NULL" || ![has_extended_point $wire]} {
      continue
    }
    incr extended
  }
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again, $extended of them with unchanged pins and an extended point"

# Global routing leaves nets that have wires as they are, so one full run routes the changed
# nets alone. The incremental routing used before stalled: on route-38 it spent more than
# 30 min in the router's maze stage on the 3,260 changed nets.
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt
# should detailed routing still refuse a wire, that net loses it and routing runs again once
set drt_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1]
utl::teeStringBegin
set failed [catch {detailed_route {*}$drt_args} message]
set drt_log [utl::teeStringEnd]
if {$failed} {
  set refused {}
  foreach {line name} [regexp -all -inline -line {DRT-1010\].* on net (\S+)$} $drt_log] {
    dict set refused $name 1
  }
  if {[dict size $refused] == 0} {
    error $message
  }
  set cleared 0
  foreach net [$block getNets] {
    if {[dict exists $refused [string map {\\ ""} [$net getName]]] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "eco: detailed routing refused [dict size $refused] nets, $cleared of them lose their wires"
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion_refused.rpt
  detailed_route {*}$drt_args
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_after.spef
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/5_4_eco_after.rpt
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
