# fill without decap
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# global routing
# Global routing is the project's own script (flow/global_route.tcl), with the layer settings
# of global_route_layers.tcl. Repair with global routing parasitics found what placement
# missed (run grt-38: 170 slew repairs, setup -1.65 to -1.35 ns), but only where global
# routing ends without overflow. With overflow left, the incremental routing after the repair
# kept ripping up the nets near the congestion (stopped after 6 min in run grt-43), and the
# stock script's last incremental pass stops on the overflow (GRT-0116, first try of route-44).
# The router's last overflow does not always clear: in run grt-42 it stood at 298, 161, 187,
# 231 and 222 units after 10 to 50 extra rounds, in channel S, and more rounds only moved it.
# Global routing therefore stops after 40 rounds and leaves what is left to detailed routing,
# which works on the real tracks (run route-44).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 40 -congestion_report_iter_step 10 -verbose -allow_congestion

# repair with global routing parasitics after a routing without overflow (flow/global_route.tcl)
export GLOBAL_ROUTE_REPAIR = 1
