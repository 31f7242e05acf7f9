SHELL := /bin/bash
.DEFAULT_GOAL := ci

BUILD := build
export FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_CONFIG := signoff/d2da.toml
SIGNOFF_CORES ?= 6
SIGNOFF_FLAGS ?=                     # --record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_OUT ?= $(BUILD)/signoff/full # each kind of whole run reports to a folder of its own

include tools/tools.mk
include tools/sim.mk
include tools/pnr.mk
include flow/flow.mk
include flow/report.mk
include tb/bench.mk
include tools/bench_netlist.mk
include model/model.mk

# SIGN-OFF CHECKS
.PHONY: check-function early ci signoff release

# Each run of the sign-off command can be held to a CPU set, so that runs side by side keep apart.
SIGNOFF_CPUS ?= 0-14
EARLY_CPUS ?= $(SIGNOFF_CPUS)
EARLY_CORES ?= $(SIGNOFF_CORES)

check-function:
	taskset -c $(SIGNOFF_CPUS) signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	  -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/function

early: place
	taskset -c $(EARLY_CPUS) signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/flow/d2da_placed.def \
	  -j $(EARLY_CORES) --out $(BUILD)/signoff/early

# CONTINUOUS INTEGRATION
# The function checks run beside synthesis and placement, and the checks of the placed design
# beside each other once it exists. The CPU sets fit 15 cores.
CI_JOBS ?= 6
CI_SETS ?= FLOW_CPUS=0-7 PNR_THREADS=8 SYNTH_THREADS=8 SIGNOFF_CPUS=8-12 SIGNOFF_CORES=5 \
  EARLY_CPUS=0-3 EARLY_CORES=4 EQUIV_CPUS=4-7 SIM_CPUS=13-14 SIM_THREADS=2

ci:
	$(MAKE) -j $(CI_JOBS) $(CI_SETS) ci-parts

.PHONY: ci-parts
ci-parts: check-function place check-floorplan equiv scan-shift reset-x early

# FULL RUN
# The hand-off views and the project's own checks on the final build, then the whole
# sign-off. A failing step does not stop the sign-off run; the target fails at the end instead.
# The equivalence of the final netlist to the RTL backs sign-off's rtl check, which
# can't follow the register block's synthesis (see the retimed entry of signoff/d2da.toml).
OWN_CHECKS = handoff handoff-report clock-report vt-share \
  'scan-shift reset-x SCAN_NETLIST=$(BUILD)/flow/d2da_final.v' \
  'bench-netlist BENCH_NETLIST=$(BUILD)/flow/d2da_final.v' \
  'equiv EQUIV_NETLIST=$(BUILD)/flow/d2da_final.v EQUIV_DIR=$(BUILD)/equiv-final'

signoff: final gds
	@failed=; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) $$check || failed="$$failed [$$check]"; \
	done; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) || failed="$$failed [signoff]"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

# RELEASE
# The same full run with the sign-off command's release bars, under which an open item fails,
# reported to a folder of its own.
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release SIGNOFF_OUT=$(BUILD)/signoff/release
