# fill without decap
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# global routing
# the placer's adjustments stay in the database, so routing sets its own
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_CONFIG_DIR)/global_route_layers.tcl
# timing is repaired after the tree, and repair at global route is slow, so it is skipped
export SKIP_INCREMENTAL_REPAIR = 1
