# Global routing keeps nearly every track. Signals can cross the macro rows only in the
# streets beside them, and with the placer's adjustments of 0.65 on Metal2 and 0.5 on
# Metal3 the streets kept too few: 163,488 units of overflow on the placement of run
# grt-16 against 17,729 with none (five iterations each).
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.05
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
