# Global routing keeps nearly every track. Signals can cross the macro rows only in the
# streets beside them, and with the placer's adjustments of 0.65 on Metal2 and 0.5 on
# Metal3 the streets kept too few: 163,488 units of overflow on the placement of run
# grt-16 against 17,729 with none (five iterations each).
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.05
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The tree's nets route at the default width and spacing. Their non-default rule takes two to
# three tracks a net in the streets, and with it the router stopped at 1,230 units of
# overflow after 62 rounds and then took the rule off one net at a time (run grt-31).
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "global_route_layers: non-default rule taken off $ndr_nets clock nets"
