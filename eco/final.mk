# final revision: the base sources with the meter patches, copied to build/final/src
FINAL_DIR ?= build/final
FINAL_RTL_PATCH ?= eco/final_rtl.patch
FINAL_TB_PATCH ?= $(wildcard eco/final_tb.patch)
# macros in a row stand this far apart in the final revision (flow/floorplan.tcl)
FINAL_MACRO_ROW_SPACING ?= 60
# registers west and east of the macro rows get column trees of their own (flow/clock_trunk.tcl)
FINAL_CLOCK_COLUMN_TREES ?= 1
# global routing with some overflow left still repairs and routes again (flow/global_route.tcl)
FINAL_GLOBAL_ROUTE_REPAIR_OVERFLOW ?= 1
# Detailed routing stops after its iteration 13, the fourteenth. In runs route-final-5 and
# route-final-6 iteration 14 ran on one thread for 48 to 50 minutes and took the violations
# from 134 only to 129; the violations left are listed in the run's record and stay open.
FINAL_DETAILED_ROUTE_END_ITERATION ?= 13
FINAL_SRC_INPUTS = $(sort $(wildcard rtl/* tb/* doc/*)) design.json eco/final.mk $(FINAL_RTL_PATCH) $(FINAL_TB_PATCH)

# The copy is made again when the hash of its inputs differs from its stamp, as for the flow's
# stages. A patch that leaves a reject, needs fuzz or is already applied stops the build.
# The design.json beside the copy names its files from the project's root, for signoff.
.PHONY: final-src
final-src:
	mkdir -p $(FINAL_DIR)
	sha256sum $(FINAL_SRC_INPUTS) > $(FINAL_DIR)/src.inputs
	echo "tools $$(patch --version | head -1) $$(jq --version)" >> $(FINAL_DIR)/src.inputs
	sha256sum < $(FINAL_DIR)/src.inputs | cut -c1-64 > $(FINAL_DIR)/src.want
	if [ -f $(FINAL_DIR)/design.json ] && cmp -s $(FINAL_DIR)/src.want $(FINAL_DIR)/src.sha; then \
	  echo "final-src: inputs unchanged"; \
	else \
	  rm -rf $(FINAL_DIR)/src $(FINAL_DIR)/design.json $(FINAL_DIR)/src.sha; \
	  mkdir -p $(FINAL_DIR)/src; \
	  cp -r rtl tb doc design.json $(FINAL_DIR)/src/; \
	  for diff in $(FINAL_RTL_PATCH) $(FINAL_TB_PATCH); do \
	    echo "final-src: applying $$diff"; \
	    patch -d $(FINAL_DIR)/src -p1 --no-backup-if-mismatch --forward --fuzz=0 --reject-file=- < $$diff; \
	  done; \
	  jq --arg root $(FINAL_DIR)/src/ \
	    '.files |= map($$root + .) | .inc |= map($$root + .) | .spec = $$root + .spec | .model = $$root + .model | .bench.files |= map($$root + .) | .bench.inc |= map($$root + .) | .bench.data |= map($$root + .)' \
	    $(FINAL_DIR)/src/design.json > $(FINAL_DIR)/design.json.part; \
	  mv $(FINAL_DIR)/design.json.part $(FINAL_DIR)/design.json; \
	  mv $(FINAL_DIR)/src.want $(FINAL_DIR)/src.sha; \
	fi

