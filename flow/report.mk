# HAND-OFF REPORTS
# TIMING_VIEWS_DIR holds the timing views under test, which are the hand-off's own unless it is set.
TIMING_VIEWS_DIR ?= $(HANDOFF_DIR)
MODEL_CHECK_ENV = $(FLOW_ENV) HANDOFF_DIR=$(HANDOFF_DIR) VIEWS_SDC=$(VIEWS_SDC) TIMING_VIEWS_DIR=$(TIMING_VIEWS_DIR)
MODEL_CHECK_INPUTS = $(FLOW_BUILD)/d2da_final.odb $(FLOW_BUILD)/d2da_final.spef $(TIMING_VIEWS_DIR)/d2da.lef \
  $(TIMING_VIEWS_DIR)/d2da_ss.lib $(TIMING_VIEWS_DIR)/d2da_ff.lib flow/settings.tcl flow/model_check.tcl $(FLOW_CONSTRAINTS)

$(HANDOFF_DIR)/d2da_model_check.txt: $(MODEL_CHECK_INPUTS)
	rm -rf $@ $(HANDOFF_DIR)/model_check
	mkdir -p $(HANDOFF_DIR)
	set -o pipefail; for corner in ss ff; do \
	  for step in flat model; do \
	    MODEL_CHECK_STEP=$$step MODEL_CORNER=$$corner $(MODEL_CHECK_ENV) taskset -c $(FLOW_CPUS) $(PNR) \
	      flow/model_check.tcl 2>&1 | tee $(HANDOFF_DIR)/model_check_$${step}_$$corner.log || exit 1; \
	  done; \
	done
	set -o pipefail; MODEL_CHECK_STEP=table $(MODEL_CHECK_ENV) taskset -c $(FLOW_CPUS) $(PNR) flow/model_check.tcl 2>&1 \
	  | tee $(HANDOFF_DIR)/model_check_table.log
	test -s $@

FARTHEST_INPUTS = $(FLOW_BUILD)/d2da_final.odb $(FLOW_BUILD)/d2da_final.spef $(FLOW_COMMON) $(FLOW_CONSTRAINTS) \
  flow/corners.tcl flow/farthest.tcl

$(HANDOFF_DIR)/d2da_farthest.txt: $(FARTHEST_INPUTS)
	rm -rf $@ $(HANDOFF_DIR)/farthest
	mkdir -p $(HANDOFF_DIR)
	set -o pipefail; $(FLOW_ENV) HANDOFF_DIR=$(HANDOFF_DIR) taskset -c $(FLOW_CPUS) $(PNR) flow/farthest.tcl 2>&1 \
	  | tee $(HANDOFF_DIR)/farthest.log
	test -s $@

.PHONY: handoff-report
handoff-report: $(HANDOFF_DIR)/d2da_model_check.txt $(HANDOFF_DIR)/d2da_farthest.txt
