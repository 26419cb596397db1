# placement
# timing-driven placement pulls each stage's compare logic together around its registers
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY ?= 0.60
# The rule stage is held to channel R while the cells are spread (unit_regions.tcl). The
# buffers of timing-driven placement belong to no unit and would be kept out of the region,
# so they are dropped and repair_design places its own after the region is gone.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_CONFIG_DIR)/unit_regions.tcl
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_CONFIG_DIR)/post_global_place.tcl
export PRE_RESIZE_TCL = $(FLOW_CONFIG_DIR)/fanout_trees.tcl

# wire parasitics fitted to sign-off's extraction, read by every later stage
export LAYER_PARASITICS_FILE = $(FLOW_CONFIG_DIR)/layer_rc.tcl
