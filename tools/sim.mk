BUILD ?= build
SIM_BUILD ?= $(BUILD)/sim
SIM_CPUS ?= 12-15
SIM_THREADS ?= 4
SIM_SEED ?= 1
SCAN_NETLIST ?= $(BUILD)/flow/d2da_placed.v
RESET_NETLIST ?= $(SCAN_NETLIST)
RESET_RTL_FILES ?= $(RTL_FILES)

POPPY = taskset -c $(SIM_CPUS) poppy sim --timescale 1ns/1ps --threads $(SIM_THREADS) --seed $(SIM_SEED)

# CELL MODELS
# The kit has simulation models of its RVT cells only. The LVT and SLVT models are made from
# them by renaming, since the three share their logic. RVT cells come from the layout's
# ECO stage, which swaps cells on hold paths to the slower flavour.
KIT_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
CELL_MODELS := $(SIM_BUILD)/cells/asap7_L.v $(SIM_BUILD)/cells/asap7_SL.v $(SIM_BUILD)/cells/asap7_R.v
MACRO_MODELS := $(sort $(wildcard models/fakeram7_*.sv))

$(SIM_BUILD)/cells/asap7_%.v: $(KIT_MODELS)
	mkdir -p $(@D)
	cat $(KIT_MODELS) | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@.new
	mv $@.new $@

# Tap, fill and decap cells have no model in the kit, so each one found gets an empty module.
$(SIM_BUILD)/scan_physical.v: $(SCAN_NETLIST)
$(SIM_BUILD)/reset_physical.v: $(RESET_NETLIST)
$(SIM_BUILD)/scan_physical.v $(SIM_BUILD)/reset_physical.v:
	mkdir -p $(@D)
	{ grep -ohE '^\s*(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)\b' $< || true; } \
	  | sort -u | awk '{ print "module " $$1 ";\nendmodule" }' > $@

# SCAN SHIFT
SCAN_SHIFT_FILES = $(CELL_MODELS) $(SIM_BUILD)/scan_physical.v $(MACRO_MODELS) $(SCAN_NETLIST) tests/scan_shift_tb.sv

$(SIM_BUILD)/scan_chains.svh: $(SCAN_NETLIST) tests/scan_chains.py
	mkdir -p $(@D)
	rm -f $@
	python3 tests/scan_chains.py $(SCAN_NETLIST) --include $@ --report $(SIM_BUILD)/scan_chains.txt

# The reset synchronizer's flops are on the chains, so most random loads leave one of them
# asserting reset, and the block then resets itself after shift whatever rst_n does. The
# seed is one whose load leaves them all released, so that the test-mode exit depends on
# rst_n alone (seeds 1 to 37 pass even with rst_n released before scan_en falls).
SCAN_SEED ?= 38

.PHONY: scan-shift
scan-shift: SIM_SEED = $(SCAN_SEED)
scan-shift: $(SCAN_SHIFT_FILES) $(SIM_BUILD)/scan_chains.svh tests/d2da_ports.svh
	printf '%s\n' +incdir+tests +incdir+$(SIM_BUILD) -nospecify $(SCAN_SHIFT_FILES) > $(SIM_BUILD)/scan_shift.f
	set -o pipefail; $(POPPY) -f $(SIM_BUILD)/scan_shift.f --top scan_shift_tb 2>&1 | tee $(SIM_BUILD)/scan_shift.log
	grep -qx 'SCAN SHIFT PASS' $(SIM_BUILD)/scan_shift.log

# RESET FROM UNKNOWN STATE
RESET_RTL_SIM_FILES = $(RESET_RTL_FILES) $(sort $(wildcard models/*.sv)) tests/reset_x_tb.sv
RESET_NETLIST_SIM_FILES = $(CELL_MODELS) $(SIM_BUILD)/reset_physical.v $(MACRO_MODELS) $(RESET_NETLIST) tests/reset_x_tb.sv

# The netlist is run as well as the RTL, because an RTL if or case statement takes a branch
# on X and can hide a register that reset leaves unknown.
.PHONY: reset-x reset-x-rtl reset-x-netlist
reset-x: reset-x-rtl reset-x-netlist

reset-x-rtl: $(RESET_RTL_SIM_FILES) tests/d2da_ports.svh
	mkdir -p $(SIM_BUILD)
	printf '%s\n' +incdir+tests $(RESET_RTL_SIM_FILES) > $(SIM_BUILD)/reset_x_rtl.f
	set -o pipefail; $(POPPY) -f $(SIM_BUILD)/reset_x_rtl.f --top reset_x_tb 2>&1 | tee $(SIM_BUILD)/reset_x_rtl.log
	grep -qx 'RESET X PASS' $(SIM_BUILD)/reset_x_rtl.log

reset-x-netlist: $(RESET_NETLIST_SIM_FILES) tests/d2da_ports.svh
	printf '%s\n' +incdir+tests -nospecify $(RESET_NETLIST_SIM_FILES) > $(SIM_BUILD)/reset_x_netlist.f
	set -o pipefail; $(POPPY) -f $(SIM_BUILD)/reset_x_netlist.f --top reset_x_tb 2>&1 | tee $(SIM_BUILD)/reset_x_netlist.log
	grep -qx 'RESET X PASS' $(SIM_BUILD)/reset_x_netlist.log
