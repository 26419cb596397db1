# placement
# timing-driven placement pulls each stage's compare logic together around its registers
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY ?= 0.60
# With KEY_PLACEMENT set, the key copies are spread beside their compares during global
# placement (key_placement.tcl). Timing weights up to 8 let a compare's few critical nets hold
# its logic there against the 256 nets that tie each key copy to the next. At the default of
# 1.9 the compare nets got 1.39 at most (run grt-53), and with the copies spread detailed
# placement read -1.81 ns, against -0.26 ns with 8 (runs grt-55 and grt-56).
ifeq ($(KEY_PLACEMENT),1)
export PRE_GLOBAL_PLACE_TCL = $(FLOW_CONFIG_DIR)/key_placement.tcl
export GLOBAL_PLACEMENT_ARGS = -timing_driven_net_weight_max 8
endif
export POST_GLOBAL_PLACE_TCL = $(FLOW_CONFIG_DIR)/post_global_place.tcl
export PRE_RESIZE_TCL = $(FLOW_CONFIG_DIR)/fanout_trees.tcl

# wire parasitics fitted to sign-off's extraction, read by every later stage
export LAYER_PARASITICS_FILE = $(FLOW_CONFIG_DIR)/layer_rc.tcl
