# views for chip integration, written from a revision's routed database

REVISION ?= base
ifeq ($(REVISION),final)
HANDOFF_WORK ?= $(FINAL_WORK)
HANDOFF_CONFIG ?= signoff/chabazite_final.toml
HANDOFF_DEFINES ?= -D layout=$(HANDOFF_WORK)
else
HANDOFF_WORK ?= $(ECO_WORK)
HANDOFF_CONFIG ?= signoff/chabazite.toml
HANDOFF_DEFINES ?= -D layout=$(HANDOFF_WORK)
endif
HANDOFF_DIR ?= build/handoff/$(REVISION)
HANDOFF_CORES ?= 4

HANDOFF_SOURCE = $(HANDOFF_WORK)/results/ihp-sg13g2/chabazite/base
HANDOFF_RUN = $(HANDOFF_DIR)/run
HANDOFF_PARASITICS = $(HANDOFF_RUN)/signoff/parasitics
HANDOFF_SCRIPTS = flow/handoff.mk flow/handoff.tcl

# OpenROAD sessions in a work folder of their own, so that the source folder is only read
HANDOFF_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(HANDOFF_RUN))/orfs NUM_CORES=$(HANDOFF_CORES) \
  HANDOFF_ODB=$(abspath $(HANDOFF_SOURCE))/6_final.odb HANDOFF_OUT=$(abspath $(HANDOFF_DIR)) \
  HANDOFF_RUN=$(abspath $(HANDOFF_RUN)) run RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl

HANDOFF_COPIES = $(HANDOFF_SOURCE)/6_final.gds:chabazite.gds \
  constraints/func.sdc:func.sdc constraints/shift.sdc:shift.sdc flow/pin_order.cfg:pin_order.cfg \
  $(foreach corner,slow fast,$(HANDOFF_PARASITICS)/$(corner)_*.spef:chabazite_$(corner).spef)

.PHONY: handoff
handoff: STAMPS = $(HANDOFF_RUN)/stamps
handoff: $(if $(filter final,$(REVISION)),final-src)
	test -f $(HANDOFF_SOURCE)/6_final.odb -a -f $(HANDOFF_SOURCE)/6_final.gds
	mkdir -p $(HANDOFF_DIR)

# sign-off's extraction of the database, one SPEF a corner
	$(call run_stage,handoff_parasitics,,$(HANDOFF_SOURCE)/6_final.odb $(HANDOFF_CONFIG),$(HANDOFF_RUN)/signoff/report.json,\
	  rm -rf $(HANDOFF_RUN)/signoff; \
	  signoff run $(HANDOFF_CONFIG) -j $(HANDOFF_CORES) --only parasitics --out $(HANDOFF_RUN)/signoff $(HANDOFF_DEFINES); \
	  ls $(HANDOFF_PARASITICS)/slow_*.spef $(HANDOFF_PARASITICS)/fast_*.spef,$(HANDOFF_DEFINES))

# The model's SDC gives the clock ports no driving cell, because write_timing_model would
# add the driver's delay to every arc. The sed must change exactly one line.
	sed 's/^\(set_driving_cell .*\) \[all_inputs\]$$/\1 [all_inputs -no_clocks]/' constraints/func.sdc > $(HANDOFF_RUN)/func_model.sdc
	test "$$(grep -c '^set_driving_cell' $(HANDOFF_RUN)/func_model.sdc)" = 1
	grep -q '^set_driving_cell .* \[all_inputs -no_clocks\]$$' $(HANDOFF_RUN)/func_model.sdc

# timing models, one session a corner with that corner's libraries alone
	$(call handoff_model,slow)
	$(call handoff_model,fast)

# abstract and netlists
	$(call run_stage,handoff_abstract,,$(HANDOFF_SOURCE)/6_final.odb $(HANDOFF_SCRIPTS),$(HANDOFF_DIR)/chabazite.lef,\
	  $(HANDOFF_ORFS) RUN_LOG_NAME_STEM=abstract HANDOFF_STEP=abstract)

# copies, written only where the content differs
	for pair in $(HANDOFF_COPIES); do \
	  source=$$(ls $${pair%%:*}); target=$(HANDOFF_DIR)/$${pair##*:}; \
	  cmp -s $$source $$target || cp $$source $$target; \
	done

# the views read back in a session of their own
	$(HANDOFF_ORFS) RUN_LOG_NAME_STEM=check HANDOFF_STEP=check HANDOFF_VIEWS=$(abspath $(HANDOFF_DIR))
	grep -q '^handoff: views pass' $(HANDOFF_RUN)/orfs/logs/ihp-sg13g2/chabazite/base/check.log

define handoff_model
$(call run_stage,handoff_model_$(1),handoff_parasitics,$(HANDOFF_SOURCE)/6_final.odb $(HANDOFF_RUN)/func_model.sdc flow/config.mk $(HANDOFF_SCRIPTS),$(HANDOFF_DIR)/chabazite_$(1).lib,\
  $(HANDOFF_ORFS) RUN_LOG_NAME_STEM=model_$(1) HANDOFF_STEP=model HANDOFF_CORNER=$(1) \
    HANDOFF_SDC=$(abspath $(HANDOFF_RUN))/func_model.sdc HANDOFF_PARASITICS=$(abspath $(HANDOFF_PARASITICS)))
endef

# the check's bad case: the slow model relabelled as the fast one, as a session with both
# corners loaded would write it
.PHONY: handoff-bad
handoff-bad:
	rm -rf $(HANDOFF_DIR)_bad
	mkdir -p $(HANDOFF_DIR)_bad/run
	cp $(HANDOFF_DIR)/chabazite.lef $(HANDOFF_DIR)/chabazite_slow.lib $(HANDOFF_DIR)_bad/
	cp $(HANDOFF_RUN)/block.txt $(HANDOFF_DIR)_bad/run/
	sed 's/^library (chabazite_slow)/library (chabazite_fast)/' $(HANDOFF_DIR)/chabazite_slow.lib > $(HANDOFF_DIR)_bad/chabazite_fast.lib
	! $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(abspath $(HANDOFF_DIR))_bad/run/orfs NUM_CORES=$(HANDOFF_CORES) HANDOFF_OUT=$(abspath $(HANDOFF_DIR))_bad \
	  HANDOFF_RUN=$(abspath $(HANDOFF_DIR))_bad/run HANDOFF_VIEWS=$(abspath $(HANDOFF_DIR))_bad HANDOFF_STEP=check \
	  run RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl RUN_LOG_NAME_STEM=check > $(HANDOFF_DIR)_bad/check.log 2>&1
	grep -q '^FAIL  clock to output' $(HANDOFF_DIR)_bad/check.log
