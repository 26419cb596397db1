# fill without decap
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# global routing
# the placer's adjustments stay in the database, so routing sets its own
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_CONFIG_DIR)/global_route_layers.tcl
# timing is repaired after the tree, and repair at global route is slow, so it is skipped
export SKIP_INCREMENTAL_REPAIR = 1
# The router's last overflow over the macro rows clears only after about 40 rounds (80 left
# after 40 in run grt-29); with its 30 rounds it instead starts taking the clock nets'
# non-default rules off one at a time and repeats the rounds for each.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose
