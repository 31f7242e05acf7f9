BUILD ?= build
SYNTH_DIR ?= $(BUILD)/synth
EQUIV_DIR ?= $(BUILD)/equiv
EQUIV_CPUS ?= 0-14

SYNTH_TOP ?= d2da
SYNTH_THREADS ?= 8
SYNTH_SDC ?= constraints/d2da_flow.sdc
SDC_PARTS := constraints/d2da_common.sdc constraints/d2da_ports.sdc
CLOCK_GATE_CELL ?= ICGx1_ASAP7_75t_L

# RTL FILES
# design.json gives the order once it exists. Before that the package comes first.
RTL_FILES ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),rtl/d2da_pkg.sv $(filter-out rtl/d2da_pkg.sv,$(sort $(wildcard rtl/*.sv))))

# LIBRARIES
# Slow corner, LVT first and SLVT where timing needs it. The first file sets ps and fF.
# The RVT buffers are read only for the port driver of the constraints, and the SRAMs come last.
ASAP7_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS := $(foreach vt,LVT SLVT,\
  $(ASAP7_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
DRIVER_LIBS := $(ASAP7_NLDM)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
# The other RVT cells come only from the layout's ECO stage, which swaps cells on hold paths
# to the slower flavour; synthesis does not read them.
SWAP_LIBS := $(ASAP7_NLDM)/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
MACRO_LIBS := $(foreach size,128x64 64x256 64x28 256x34,$(ASAP7_NLDM)/fakeram7_$(size).lib)
ALL_LIBS := $(CELL_LIBS) $(DRIVER_LIBS) $(SWAP_LIBS) $(MACRO_LIBS)

# SYNTHESIS
.PHONY: synth
synth: $(SYNTH_DIR)/d2da_synth.v

$(SYNTH_DIR)/d2da_synth.v: $(RTL_FILES) $(SYNTH_SDC) $(SDC_PARTS) tools/synth.tcl flow/count_cells.py
	rm -rf $(SYNTH_DIR)/hints
	mkdir -p $(SYNTH_DIR)
	cp $(SYNTH_SDC) $(SYNTH_DIR)/d2da_synth.sdc
	cp $(SDC_PARTS) $(SYNTH_DIR)
	set -o pipefail; \
	  SYNTH_TOP=$(SYNTH_TOP) SYNTH_DIR=$(SYNTH_DIR) SYNTH_FILES="$(RTL_FILES)" SYNTH_THREADS=$(SYNTH_THREADS) \
	  CELL_LIBS="$(CELL_LIBS)" DRIVER_LIBS="$(DRIVER_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" CLOCK_GATE_CELL=$(CLOCK_GATE_CELL) \
	  taskset -c $(FLOW_CPUS) gatesyn tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log
	python3 flow/count_cells.py $@ --top $(SYNTH_TOP) --liberty $(ALL_LIBS) \
	  | tee $(SYNTH_DIR)/cell_count.txt

# EQUIVALENCE
# The check proves the last netlist of the flow, the placed one with its scan chains, and the
# synthesized one where no layout flow is present. It runs in the real folder, because the
# checker refuses a path through a link, and its inputs lie one folder below.
EQUIV_NETLIST ?= $(if $(wildcard flow/flow.mk),$(BUILD)/flow/d2da_placed.v,$(SYNTH_DIR)/d2da_synth.v)

# The netlist copy loses the scan_out port, which becomes a plain wire, as in the reference.
REMOVE_SCAN_OUT = s{(module\s+$(SYNTH_TOP)\s*\()([^;]*?)(\)\s*;)}{my ($$head, $$ports, $$tail) = ($$1, $$2, $$3); $$ports =~ s/\s*,\s*scan_out\b|\bscan_out\s*,\s*//; "$$head$$ports$$tail"}se; s/^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;/$$1wire$$2 scan_out;/m

comma := ,
empty :=
space := $(empty) $(empty)
LIBERTY_LIST = $(subst $(space),$(comma)$(space),$(foreach lib,$(ALL_LIBS),'$(lib)'))

.PHONY: equiv
equiv: $(EQUIV_NETLIST) $(SYNTH_DIR)/d2da_synth.v tools/eqcheck/d2da.yaml
	test -f $(SYNTH_DIR)/hints/hints.lec
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	set -o pipefail; taskset -c $(EQUIV_CPUS) gatesyn ref --top $(SYNTH_TOP) $(addprefix --lib ,$(ALL_LIBS)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
	  2>&1 | tee $(EQUIV_DIR)/ref.log
	perl -0pe '$(REMOVE_SCAN_OUT)' $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/net.v
	! grep -qE '^\s*output(\s+\[[0-9]+:[0-9]+\])?\s+scan_out\s*;' $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/hints $(EQUIV_DIR)/in/hints
	sed "s|LIBERTY_FILES|$(LIBERTY_LIST)|" \
	  tools/eqcheck/d2da.yaml > $(EQUIV_DIR)/d2da.yaml
	cd "$$(realpath $(EQUIV_DIR))" && taskset -c $(EQUIV_CPUS) eqcheck --config d2da.yaml
