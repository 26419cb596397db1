FLOW_CONFIG_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR ?= $(abspath $(FLOW_CONFIG_DIR)/..)

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = chabazite
export DESIGN_NICKNAME = chabazite

# sources
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/flow.sdc
export SYNTH_HDL_FRONTEND = slang

# memories
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS = \
  RM_IHPSG13_1P_256x32_c2_bm_bist \
  RM_IHPSG13_1P_256x48_c2_bm_bist \
  RM_IHPSG13_1P_256x64_c2_bm_bist \
  RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export HOLD_SLACK_MARGIN = 0.03

# run control
export NUM_CORES ?= 8
export OR_SEED = 17
export SKIP_REPORT_METRICS ?= 0

# synthesis
# Mapping is for the slow corner, where timing is closed, and for 5.5 ns of the 6.72 ns
# period: the placed netlist lost 1.2 to 2.2 ns to wires, repeaters and clock skew against
# a netlist mapped for the typical corner at the full period (run cts-2).
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_CLOCK_PERIOD_IN_PS = 5500
# ABC maps for the clock period: its area script made the gate list's 33-bit subtract a
# ripple of 37 gates, 1.3 ns over the period before any wire, for 0.5 % less area
export ABC_AREA = 0
export REMOVE_ABC_BUFFERS = 1

# floorplan
# The outline, rows and channels are set in floorplan.tcl, which computes both areas.
FLOORPLAN_AREAS := $(shell tclsh $(FLOW_CONFIG_DIR)/floorplan.tcl 2>&1)
ifneq ($(words $(FLOORPLAN_AREAS)),8)
  $(error floorplan.tcl: $(FLOORPLAN_AREAS))
endif
export DIE_AREA = $(word 1,$(FLOORPLAN_AREAS)) $(word 2,$(FLOORPLAN_AREAS)) $(word 3,$(FLOORPLAN_AREAS)) $(word 4,$(FLOORPLAN_AREAS))
export CORE_AREA = $(word 5,$(FLOORPLAN_AREAS)) $(word 6,$(FLOORPLAN_AREAS)) $(word 7,$(FLOORPLAN_AREAS)) $(word 8,$(FLOORPLAN_AREAS))
export MAKE_TRACKS = $(FLOW_CONFIG_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_CONFIG_DIR)/fastroute.tcl

# pins are placed in the floorplan stage, so the placer leaves them alone
export FOOTPRINT_TCL = $(FLOW_CONFIG_DIR)/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export IO_PLACER_V = Metal2
export IO_PLACER_H = Metal3

# ties are shared and scan flops swapped in after the floorplan
export SKIP_REPAIR_TIE_FANOUT = 1
export POST_FLOORPLAN_TCL = $(FLOW_CONFIG_DIR)/post_floorplan.tcl

# macros, rows and grid
export MACRO_PLACEMENT_TCL = $(FLOW_CONFIG_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 15 5
export TAPCELL_TCL = $(FLOW_CONFIG_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_CONFIG_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_CONFIG_DIR)/grid_check.tcl

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5


# settings of the later stages, each in a file of its own so that a change there reruns
# only that stage and the ones after it
include $(FLOW_CONFIG_DIR)/place.mk
include $(FLOW_CONFIG_DIR)/cts.mk
include $(FLOW_CONFIG_DIR)/route.mk
