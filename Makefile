FLOW_HOME ?= /opt/orfs/flow
WORK ?= build/flow
NUM_CORES ?= 8

VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FILE ?= constraints/flow.sdc
ORFS_ARGS ?=

STAMPS = $(WORK)/stamps
RESULTS = $(WORK)/results/ihp-sg13g2/chabazite/base
REPORTS = $(WORK)/reports/ihp-sg13g2/chabazite/base
LOGS = $(WORK)/logs/ihp-sg13g2/chabazite/base

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(WORK)) NUM_CORES=$(NUM_CORES) \
  VERILOG_FILES="$(abspath $(VERILOG_FILES))" SDC_FILE=$(abspath $(SDC_FILE)) $(ORFS_ARGS)

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec

SYNTH_INPUTS = $(VERILOG_FILES) $(SDC_FILE) flow/config.mk
FLOORPLAN_INPUTS = flow/config.mk flow/floorplan.tcl flow/make_tracks.tcl flow/fastroute.tcl \
  flow/pins.tcl flow/pin_order.cfg flow/post_floorplan.tcl flow/scan_replace.tcl flow/macro_place.tcl flow/tapcell.tcl flow/pdn.tcl \
  flow/grid_check.tcl
PLACE_INPUTS = flow/config.mk flow/place.mk flow/layer_rc.tcl flow/post_global_place.tcl flow/tie_regroup.tcl flow/scan_stitch.tcl flow/scan_util.tcl flow/check_place.tcl flow/grid_check.tcl
CTS_INPUTS = flow/cts.mk flow/clock_trunk.tcl flow/clock_balance.tcl flow/clock_leaves.tcl flow/fanout_trees.tcl flow/macro_clock_pre.tcl flow/post_cts.tcl flow/port_clock_balance.tcl
ROUTE_INPUTS = flow/route.mk flow/global_route.tcl flow/global_route_layers.tcl flow/macro_diodes.tcl
DRT_INPUTS = flow/detail_route.tcl flow/detail_route_args.tcl
ANTENNA_INPUTS = flow/antenna_route.tcl flow/detail_route_args.tcl
ECO_INPUTS = flow/eco.tcl flow/layer_rc.tcl flow/route.mk flow/global_route_layers.tcl
FINAL_INPUTS = flow/route.mk

# A stage runs again when the hash of its inputs, chained to the previous stage's,
# differs from its stamp; file dates play no part, so a fresh checkout rebuilds nothing.
# The commands of a stage are joined by ';' under -e, never by '&&', so that a failing
# step stops the stage before its stamp is written.
# $(1) stage, $(2) previous stage, $(3) inputs, $(4) product, $(5) command, $(6) settings
define run_stage
mkdir -p $(STAMPS)
sha256sum $(3) > $(STAMPS)/$(1).inputs
echo "tools $$(yosys -V) $$(openroad -version 2>/dev/null | head -1) args $(ORFS_ARGS)$(if $(6), $(6))" >> $(STAMPS)/$(1).inputs
cat $(if $(2),$(STAMPS)/$(2).sha) $(STAMPS)/$(1).inputs | sha256sum | cut -c1-64 > $(STAMPS)/$(1).want
if [ -f $(4) ] && cmp -s $(STAMPS)/$(1).want $(STAMPS)/$(1).sha; then \
  echo "$(1): inputs unchanged"; \
else \
  rm -f $(STAMPS)/$(1).sha; \
  $(5); \
  mv $(STAMPS)/$(1).want $(STAMPS)/$(1).sha; \
fi
endef

.PHONY: all synth floorplan place cts grt drt route eco final utilization clean

all: place

# ORFS writes ABC's clock period into clock_period.txt only when the file is older than the
# SDC, so a changed ABC_CLOCK_PERIOD_IN_PS would be ignored in a kept work folder
synth:
	$(call run_stage,synth,,$(SYNTH_INPUTS),$(RESULTS)/1_synth.odb,\
	  rm -f $(RESULTS)/clock_period.txt; \
	  $(ORFS) do-yosys-canonicalize do-yosys do-1_synth)

floorplan: synth
	$(call run_stage,floorplan,synth,$(FLOORPLAN_INPUTS),$(RESULTS)/2_floorplan.odb,\
	  $(ORFS) do-floorplan,MACRO_ROW_SPACING=$(MACRO_ROW_SPACING))

# through global placement and the placement checks, as CI runs it
place: floorplan
	$(call run_stage,place,floorplan,$(PLACE_INPUTS),$(RESULTS)/3_3_place_gp.odb,\
	  $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=3_9_check_place)

# column trees for the registers west and east of the macro rows (flow/clock_trunk.tcl)
CLOCK_COLUMN_TREES ?= 1
cts: place
	$(call run_stage,cts,place,$(CTS_INPUTS),$(RESULTS)/4_cts.odb,\
	  $(ORFS) CLOCK_COLUMN_TREES=$(CLOCK_COLUMN_TREES) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-cts,CLOCK_COLUMN_TREES=$(CLOCK_COLUMN_TREES))

# global routing is judged before detailed routing starts
grt: cts
	$(call run_stage,grt,cts,$(ROUTE_INPUTS),$(RESULTS)/5_1_grt.odb,\
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt,GLOBAL_ROUTE_REPAIR_OVERFLOW=$(GLOBAL_ROUTE_REPAIR_OVERFLOW))

# Detailed routing stops after the iteration of this number when set (the router's own default
# is 64) and writes its database with what violations are left, so that the later stages can
# run. Each round of antenna repair after it routes again with the same bound.
DETAILED_ROUTE_END_ITERATION ?=
DRT_SETTINGS = $(if $(DETAILED_ROUTE_END_ITERATION),DETAILED_ROUTE_END_ITERATION=$(DETAILED_ROUTE_END_ITERATION))
drt: grt
	$(call run_stage,drt,grt,$(DRT_INPUTS),$(RESULTS)/5_2_drt.odb,\
	  $(ORFS) $(DRT_SETTINGS) run RUN_SCRIPT=$(CURDIR)/flow/detail_route.tcl RUN_LOG_NAME_STEM=5_2_drt,$(DRT_SETTINGS))

# antenna repair rounds, fill
route: drt
	$(call run_stage,route,drt,$(ANTENNA_INPUTS),$(RESULTS)/5_route.odb,\
	  $(ORFS) $(DRT_SETTINGS) run RUN_SCRIPT=$(CURDIR)/flow/antenna_route.tcl RUN_LOG_NAME_STEM=5_2_route; \
	  $(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc,$(DRT_SETTINGS))

# ECO_ANTENNA gives diodes to the gate pins near an antenna limit and repairs the antenna
# violations that the rounds left, on the filled database (flow/antenna_eco.tcl); the ECO stage
# sets it for its own routing
ECO_ANTENNA ?=
final: route
	$(call run_stage,final,route,$(FINAL_INPUTS) $(if $(ECO_ANTENNA),flow/antenna_eco.tcl flow/antenna_near.tcl flow/antenna_candidates.py flow/detail_route_args.tcl flow/global_route_layers.tcl),$(RESULTS)/6_final.gds,\
	  $(if $(ECO_ANTENNA),$(ORFS) $(DRT_SETTINGS) run RUN_SCRIPT=$(CURDIR)/flow/antenna_eco.tcl RUN_LOG_NAME_STEM=5_5_antenna_eco;) \
	  $(ORFS) do-finish do-gds,$(if $(ECO_ANTENNA),ECO_ANTENNA=$(ECO_ANTENNA) $(DRT_SETTINGS)))

# Slew, capacitance, setup and hold repair on the routed database, on sign-off's parasitics of
# it. The repaired placement is routed again in a work folder of its own (ECO_WORK), which
# takes this folder's results and stamps up to the clock tree (ECO_ROUTE global) or up to
# global routing (ECO_ROUTE guides and incremental), with the ECO's database in place of that
# stage's. ECO_ROUTE incremental keeps the wires of every net that the repair left alone.
# Detailed routing on the old guides ended 2 ns worse and with an antenna miss (run eco-49),
# so global routing runs again by default (run eco-50).
ECO_WORK ?= $(WORK)_eco
ECO_ROUTE ?= global
ECO_RESULTS = $(ECO_WORK)/results/ihp-sg13g2/chabazite/base
ECO_PARASITICS = $(WORK)/signoff_parasitics
ECO_SIGNOFF ?= signoff/chabazite.toml
eco: final
	if [ ! -f $(ECO_PARASITICS)/stamp ] || ! cmp -s $(STAMPS)/final.sha $(ECO_PARASITICS)/stamp; then \
	  rm -rf $(ECO_PARASITICS); \
	  signoff run $(ECO_SIGNOFF) --only parasitics --out $(ECO_PARASITICS) -D layout=$(WORK); \
	  cp $(STAMPS)/final.sha $(ECO_PARASITICS)/stamp; \
	fi
	$(call run_stage,eco,final,$(ECO_INPUTS),$(RESULTS)/5_4_eco.odb,\
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	    ECO_PARASITICS=$(abspath $(ECO_PARASITICS))/parasitics ECO_ROUTE=$(ECO_ROUTE) \
	    CHABAZITE_SDC=$(abspath $(SDC_FILE)),ECO_ROUTE=$(ECO_ROUTE))
	if ! cmp -s $(STAMPS)/eco.sha $(ECO_WORK)/stamps/source.sha; then \
	  rm -rf $(ECO_WORK); \
	  mkdir -p $(ECO_WORK)/stamps $(ECO_RESULTS); \
	  cp -a $(RESULTS)/. $(ECO_RESULTS)/; \
	  rm -f $(ECO_RESULTS)/5_* $(ECO_RESULTS)/6_* $(ECO_RESULTS)/route.guide; \
	  cp -a $(WORK)/objects $(ECO_WORK)/; \
	  cp $(STAMPS)/synth.sha $(STAMPS)/floorplan.sha $(STAMPS)/place.sha $(STAMPS)/cts.sha $(ECO_WORK)/stamps/; \
	  if [ $(ECO_ROUTE) = guides -o $(ECO_ROUTE) = incremental ]; then \
	    cp $(RESULTS)/5_4_eco.odb $(ECO_RESULTS)/5_1_grt.odb; \
	    cp $(RESULTS)/5_4_eco.sdc $(ECO_RESULTS)/5_1_grt.sdc; \
	    cp $(STAMPS)/grt.sha $(ECO_WORK)/stamps/; \
	  else \
	    cp $(RESULTS)/5_4_eco.odb $(ECO_RESULTS)/4_cts.odb; \
	    cp $(RESULTS)/5_4_eco.sdc $(ECO_RESULTS)/4_cts.sdc; \
	  fi; \
	  cp $(STAMPS)/eco.sha $(ECO_WORK)/stamps/source.sha; \
	fi
	$(MAKE) final WORK=$(ECO_WORK) ECO_ANTENNA=1

# the final revision's layout, from the sources that final-src writes, in a work folder of its own
FINAL_WORK ?= build/final_flow
FINAL_STAGE ?= final
.PHONY: final-layout
final-layout: final-src
	$(MAKE) $(FINAL_STAGE) WORK=$(FINAL_WORK) VERILOG_FILES="$$(ls $(FINAL_DIR)/src/rtl/*.sv | sort | tr '\n' ' ')" \
	  MACRO_ROW_SPACING=$(FINAL_MACRO_ROW_SPACING) CLOCK_COLUMN_TREES=$(FINAL_CLOCK_COLUMN_TREES) \
	  GLOBAL_ROUTE_REPAIR_OVERFLOW=$(FINAL_GLOBAL_ROUTE_REPAIR_OVERFLOW) \
	  DETAILED_ROUTE_END_ITERATION=$(FINAL_DETAILED_ROUTE_END_ITERATION) ECO_SIGNOFF=signoff/chabazite_final.toml

utilization: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/utilization.tcl RUN_LOG_NAME_STEM=3_9_utilization

clean:
	rm -rf $(WORK)

include model/model.mk
include tests/xprop/xprop.mk
include tests/scan/scan.mk
include eco/final.mk
include flow/handoff.mk

# continuous integration: sources, testbench, the flow through global placement and the early sign-off
.PHONY: ci ci-function ci-final ci-place
ci: ci-function ci-final ci-place

ci-function:
	signoff run signoff/chabazite.toml --only lock,design,bench,mutants,coverage --out build/ci/function

ci-final: final-src
	signoff run signoff/chabazite_final.toml --only lock,design,bench,mutants,coverage --out build/ci/final

ci-place: place
	openroad -python -exit checks/floorplan_targets.py --odb $(RESULTS)/3_3_place_gp.odb
	signoff run signoff/chabazite.toml --early $(RESULTS)/3_3_place_gp.odb --out build/ci/early

# floorplan and scan targets on a placed database; the bad case gives the check a flow
# configuration that routes signals up to TopMetal2, which it must refuse
CHECK_ODB ?= $(RESULTS)/3_3_place_gp.odb
.PHONY: check-place check-place-bad
check-place:
	openroad -python -exit checks/floorplan_targets.py --odb $(CHECK_ODB)

check-place-bad:
	mkdir -p build/check_bad
	printf 'include $(CURDIR)/flow/config.mk\nexport MAX_ROUTING_LAYER = TopMetal2\n' > build/check_bad/config.mk
	! openroad -python -exit checks/floorplan_targets.py --odb $(CHECK_ODB) --config build/check_bad/config.mk > build/check_bad/check.log 2>&1
	grep -q "^FAIL  routing_layers" build/check_bad/check.log

# SRAM clock offset and port register arrivals on a database with its clock tree; the bad
# case plans an offset of 2 ns, which the tree does not give
CLOCK_ODB ?= $(RESULTS)/4_cts.odb
CLOCK_SPEF ?=
# global routing of the tree's database without layer adjustment, to judge a placement
PROBE_ODB ?= $(RESULTS)/4_cts.odb
PROBE_ITERATIONS ?= 5
.PHONY: grt-probe
grt-probe:
	mkdir -p $(WORK)/probe
	PROBE_ODB=$(abspath $(PROBE_ODB)) PROBE_OUT=$(abspath $(WORK))/probe/probe PROBE_ITERATIONS=$(PROBE_ITERATIONS) \
	  openroad -exit flow/global_route_probe.tcl 2>&1 | tee $(WORK)/probe/probe.log
	grep -A9 "Final congestion report" $(WORK)/probe/probe.log | tail -1

.PHONY: check-clock check-clock-bad
check-clock:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/checks/clock_targets.tcl RUN_LOG_NAME_STEM=9_check_clock CLOCK_ODB=$(abspath $(CLOCK_ODB)) CLOCK_SPEF=$(CLOCK_SPEF)

check-clock-bad:
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/checks/clock_targets.tcl RUN_LOG_NAME_STEM=9_check_clock_bad CLOCK_ODB=$(abspath $(CLOCK_ODB)) CLOCK_OFFSET_NS=2.0
	grep -q "^FAIL  sram_offset" $(LOGS)/9_check_clock_bad.log

# the whole sign-off: every stage from a clean checkout to GDS, the sign-off command, and
# the project's own checks on the final database, each with its failing case
FINAL_ODB = $(ECO_RESULTS)/6_final.odb
.PHONY: signoff own-checks
signoff: eco
	status=0; signoff run signoff/chabazite.toml -j 8 --record || status=$$?; \
	  $(MAKE) own-checks || status=1; exit $$status

own-checks:
	$(MAKE) xprop xprop-bad
	$(MAKE) scan-shift scan-shift-bad SCAN_ODB=$(FINAL_ODB)
	$(MAKE) check-place check-place-bad CHECK_ODB=$(FINAL_ODB)
	$(MAKE) check-clock check-clock-bad CLOCK_ODB=$(FINAL_ODB)
	$(MAKE) power-sources-check power-sources-check-bad POWER_ODB=$(FINAL_ODB)
	$(MAKE) antenna-strict antenna-strict-bad ANTENNA_GDS=$(ECO_RESULTS)/6_final.gds

# antenna ratios of the GDS with each diode and driver counted only from the metal that joins
# it (checks/antenna_strict.sh, about 20 minutes); the bad case is a level SRAM with a long
# wire on one address pin and no diode
ANTENNA_GDS ?= $(RESULTS)/6_final.gds
ANTENNA_THREADS ?= 4
SRAM_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds
.PHONY: antenna-strict antenna-strict-bad
antenna-strict:
	checks/antenna_strict.sh $(ANTENNA_GDS) build/antenna_strict $(ANTENNA_THREADS)

antenna-strict-bad:
	mkdir -p build/check_bad/antenna
	klayout -b -r checks/antenna_strict.py -rd action=case -rd input=$(SRAM_GDS) -rd output=$(CURDIR)/build/check_bad/antenna/case.gds
	! checks/antenna_strict.sh build/check_bad/antenna/case.gds build/check_bad/antenna $(ANTENNA_THREADS) > build/check_bad/antenna.log 2>&1
	grep -q "^FAIL  antenna_strict  Ant.b_Metal2 ratio" build/check_bad/antenna.log

# signoff's power feed points, written into signoff/chabazite.toml from the block's grid; the
# check compares them with a database's grid, and its bad case with points for a 100 um pitch
POWER_ODB ?= $(RESULTS)/2_floorplan.odb
.PHONY: power-sources power-sources-check power-sources-check-bad
power-sources: floorplan
	openroad -python -exit checks/power_sources.py --odb $(RESULTS)/2_floorplan.odb --write signoff/chabazite.toml

power-sources-check:
	openroad -python -exit checks/power_sources.py --odb $(POWER_ODB) --check signoff/chabazite.toml

power-sources-check-bad:
	mkdir -p build/check_bad
	cp signoff/chabazite.toml build/check_bad/power.toml
	openroad -python -exit checks/power_sources.py --odb $(POWER_ODB) --pitch 100 --write build/check_bad/power.toml
	! openroad -python -exit checks/power_sources.py --odb $(POWER_ODB) --check build/check_bad/power.toml > build/check_bad/power.log 2>&1
	grep -q "^FAIL  power_sources" build/check_bad/power.log
