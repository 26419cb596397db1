# placement
# timing-driven placement pulls each stage's compare logic together around its registers
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY ?= 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_CONFIG_DIR)/post_global_place.tcl
export PRE_RESIZE_TCL = $(FLOW_CONFIG_DIR)/fanout_trees.tcl

# wire parasitics fitted to sign-off's extraction, read by every later stage
export LAYER_PARASITICS_FILE = $(FLOW_CONFIG_DIR)/layer_rc.tcl
