SHELL := /bin/bash
.DEFAULT_GOAL := ci

BUILD := build
export FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_CONFIG := signoff/d2da.toml
SIGNOFF_CORES ?= 6

include tools/tools.mk
include tools/sim.mk
include tools/pnr.mk
include flow/flow.mk
include tb/bench.mk
include model/model.mk

# SIGN-OFF CHECKS
.PHONY: check-function early ci signoff

check-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/function

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/flow/d2da_placed.def -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/early

# CONTINUOUS INTEGRATION
ci: check-function place check-floorplan equiv scan-shift reset-x early

# FULL RUN
# The project's own checks on the final netlist, then the whole sign-off.
# The equivalence of the final netlist to the RTL stands in for sign-off's rtl check (see signoff/pending).
signoff: final gds handoff clock-report vt-share
	$(MAKE) scan-shift reset-x SCAN_NETLIST=$(BUILD)/flow/d2da_final.v
	$(MAKE) equiv EQUIV_NETLIST=$(BUILD)/flow/d2da_final.v EQUIV_DIR=$(BUILD)/equiv-final
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/full
