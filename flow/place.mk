# placement
# timing-driven placement pulls each stage's compare logic together around its registers
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY ?= 0.60
# Units are held to their channels while the cells are spread (unit_regions.tcl). The
# buffers that timing-driven placement keeps belong to no unit, and the regions keep them
# out of every channel, so that a net inside channel R was buffered through the band (run
# grt-10); the buffers are dropped again and repair_design places its own after the regions.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_CONFIG_DIR)/unit_regions.tcl
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_CONFIG_DIR)/post_global_place.tcl
export PRE_RESIZE_TCL = $(FLOW_CONFIG_DIR)/fanout_trees.tcl
