FLOW_BUILD ?= $(BUILD)/flow
FLOW_NETLIST ?= $(SYNTH_DIR)/d2da_synth.v
FLOW_SDC ?= constraints/d2da_func.sdc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_CPUS ?= 0-7
FLOW_PYTHON ?= python3
LAYOUT_VIEWER ?= openroad

FLOW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(FLOW_BUILD) NETLIST=$(FLOW_NETLIST) SDC=$(FLOW_SDC)
RUN_PNR = set -o pipefail; $(FLOW_ENV) taskset -c $(FLOW_CPUS) $(PNR)
RUN_PNR_CORNER = set -o pipefail; $(FLOW_ENV) TIMING_CORNER=$* taskset -c $(FLOW_CPUS) $(PNR)

PLATFORM_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach size,128x64 64x256 64x28 256x34,$(PLATFORM_DIR)/lef/fakeram7_$(size).lef)
FLOW_COMMON = flow/flow.mk tools/pnr.mk flow/settings.tcl flow/load.tcl
FLOW_CONSTRAINTS = $(FLOW_SDC) $(wildcard constraints/*.sdc)

# INPUT HASHES
# A stage is redone when the content of its inputs changes, not their dates.
# Each hash file is rewritten only when the hashes differ, and the stage's
# outputs depend on it alone.
define hash_inputs
@mkdir -p $(FLOW_BUILD)
@sha256sum $(1) > $@.new
@echo '$(FLOW_ENV) $(PNR)' >> $@.new
@cmp -s $@.new $@ || mv $@.new $@
@rm -f $@.new
endef

.PHONY: flow-force
flow-force:

# FLOORPLAN
FLOORPLAN_INPUTS = $(FLOW_NETLIST) $(FLOW_COMMON) $(PLATFORM_LEFS) \
  flow/floorplan.py flow/flow_data.py flow/floorplan.tcl

$(FLOW_BUILD)/floorplan.hash: $(FLOORPLAN_INPUTS) flow-force
	$(call hash_inputs,$(FLOORPLAN_INPUTS))

$(FLOW_BUILD)/floorplan.odb $(FLOW_BUILD)/floorplan.def $(FLOW_BUILD)/floorplan_plan.json &: $(FLOW_BUILD)/floorplan.hash
	rm -f $(FLOW_BUILD)/floorplan.odb $(FLOW_BUILD)/floorplan.def
	$(FLOW_PYTHON) flow/floorplan.py --netlist $(FLOW_NETLIST) $(addprefix --lef ,$(PLATFORM_LEFS)) \
	  --tcl $(FLOW_BUILD)/floorplan_plan.tcl --json $(FLOW_BUILD)/floorplan_plan.json
	$(RUN_PNR) flow/floorplan.tcl 2>&1 | tee $(FLOW_BUILD)/floorplan.log

# PINS
PINS_INPUTS = $(FLOW_BUILD)/floorplan.odb $(FLOW_BUILD)/floorplan.def $(FLOW_COMMON) \
  flow/pins.py flow/flow_data.py flow/pins.tcl

$(FLOW_BUILD)/pins.hash: $(PINS_INPUTS) flow-force
	$(call hash_inputs,$(PINS_INPUTS))

$(FLOW_BUILD)/pins.odb $(FLOW_BUILD)/pins.def &: $(FLOW_BUILD)/pins.hash
	rm -f $(FLOW_BUILD)/pins.odb $(FLOW_BUILD)/pins.def
	$(FLOW_PYTHON) flow/pins.py --def $(FLOW_BUILD)/floorplan.def --plan $(FLOW_BUILD)/floorplan_plan.json \
	  --settings flow/settings.tcl --tcl $(FLOW_BUILD)/pins_plan.tcl
	$(RUN_PNR) flow/pins.tcl 2>&1 | tee $(FLOW_BUILD)/pins.log

# SCAN SWAP
SCAN_SWAP_INPUTS = $(FLOW_BUILD)/pins.odb $(FLOW_COMMON) flow/scan_swap.tcl

$(FLOW_BUILD)/scan_swap.hash: $(SCAN_SWAP_INPUTS) flow-force
	$(call hash_inputs,$(SCAN_SWAP_INPUTS))

$(FLOW_BUILD)/scan_swap.odb $(FLOW_BUILD)/scan_swap.def &: $(FLOW_BUILD)/scan_swap.hash
	rm -f $(FLOW_BUILD)/scan_swap.odb $(FLOW_BUILD)/scan_swap.def
	$(RUN_PNR) flow/scan_swap.tcl 2>&1 | tee $(FLOW_BUILD)/scan_swap.log

# POWER GRID
POWER_GRID_INPUTS = $(FLOW_BUILD)/scan_swap.odb $(FLOW_COMMON) flow/power_grid.tcl

$(FLOW_BUILD)/power_grid.hash: $(POWER_GRID_INPUTS) flow-force
	$(call hash_inputs,$(POWER_GRID_INPUTS))

$(FLOW_BUILD)/power_grid.odb $(FLOW_BUILD)/power_grid.def &: $(FLOW_BUILD)/power_grid.hash
	rm -f $(FLOW_BUILD)/power_grid.odb $(FLOW_BUILD)/power_grid.def
	$(RUN_PNR) flow/power_grid.tcl 2>&1 | tee $(FLOW_BUILD)/power_grid.log

# GLOBAL PLACEMENT AND SCAN CHAINS
GLOBAL_INPUTS = $(FLOW_BUILD)/power_grid.odb $(FLOW_COMMON) $(FLOW_CONSTRAINTS) \
  flow/global_place.tcl flow/scan_stitch.tcl

$(FLOW_BUILD)/d2da_global.hash: $(GLOBAL_INPUTS) flow-force
	$(call hash_inputs,$(GLOBAL_INPUTS))

$(FLOW_BUILD)/d2da_global.odb $(FLOW_BUILD)/d2da_global.def $(FLOW_BUILD)/d2da_global.v &: $(FLOW_BUILD)/d2da_global.hash
	rm -f $(FLOW_BUILD)/d2da_global.odb $(FLOW_BUILD)/d2da_global.def $(FLOW_BUILD)/d2da_global.v
	$(RUN_PNR) flow/global_place.tcl 2>&1 | tee $(FLOW_BUILD)/d2da_global.log

# DETAILED PLACEMENT
PLACE_INPUTS = $(FLOW_BUILD)/d2da_global.odb $(FLOW_COMMON) $(FLOW_CONSTRAINTS) flow/place.tcl

$(FLOW_BUILD)/d2da_placed.hash: $(PLACE_INPUTS) flow-force
	$(call hash_inputs,$(PLACE_INPUTS))

$(FLOW_BUILD)/d2da_placed.odb $(FLOW_BUILD)/d2da_placed.def $(FLOW_BUILD)/d2da_placed.v &: $(FLOW_BUILD)/d2da_placed.hash
	rm -f $(FLOW_BUILD)/d2da_placed.odb $(FLOW_BUILD)/d2da_placed.def $(FLOW_BUILD)/d2da_placed.v
	$(RUN_PNR) flow/place.tcl 2>&1 | tee $(FLOW_BUILD)/d2da_placed.log

# LAYOUT PICTURE
$(FLOW_BUILD)/d2da_placed.png: $(FLOW_BUILD)/d2da_placed.def flow/image.tcl
	rm -f $@
	set -o pipefail; QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(FLOW_BUILD) \
	  $(LAYOUT_VIEWER) -no_splash -exit flow/image.tcl 2>&1 | tee $(FLOW_BUILD)/image.log
	test -s $@
	convert $@ -resize 800x $(FLOW_BUILD)/d2da_placed_small.png

# FLOORPLAN AND SCAN CHECK
$(FLOW_BUILD)/check_floorplan.txt: $(FLOW_BUILD)/d2da_placed.def $(FLOW_BUILD)/floorplan_plan.json \
    flow/check_floorplan.py flow/flow_data.py flow/settings.tcl
	set -o pipefail; $(FLOW_PYTHON) flow/check_floorplan.py --def $(FLOW_BUILD)/d2da_placed.def \
	  --plan $(FLOW_BUILD)/floorplan_plan.json --settings flow/settings.tcl \
	  $(addprefix --lef ,$(PLATFORM_LEFS)) | tee $@.new
	mv $@.new $@

.PHONY: floorplan place-pins scan-swap power-grid place-global place layout-image check-floorplan
floorplan: $(FLOW_BUILD)/floorplan.odb
place-pins: $(FLOW_BUILD)/pins.odb
scan-swap: $(FLOW_BUILD)/scan_swap.odb
power-grid: $(FLOW_BUILD)/power_grid.odb
place-global: $(FLOW_BUILD)/d2da_global.odb
place: $(FLOW_BUILD)/d2da_placed.odb
layout-image: $(FLOW_BUILD)/d2da_placed.png
check-floorplan: $(FLOW_BUILD)/check_floorplan.txt

# CLOCK TREE
# CTS_OPTIONS holds tree limits that the layout tool takes beyond the common
# commands. Its value is kept in a file, so that a change redoes the tree.
CTS_OPTIONS ?=
CTS_INPUTS = $(FLOW_BUILD)/d2da_placed.odb $(FLOW_COMMON) $(FLOW_CONSTRAINTS) flow/corners.tcl flow/cts.tcl \
  $(FLOW_BUILD)/cts_options.txt

$(FLOW_BUILD)/cts_options.txt: flow-force
	@mkdir -p $(FLOW_BUILD)
	@echo '$(CTS_OPTIONS)' > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(FLOW_BUILD)/d2da_cts.hash: $(CTS_INPUTS) flow-force
	$(call hash_inputs,$(CTS_INPUTS))

$(FLOW_BUILD)/d2da_cts.odb $(FLOW_BUILD)/d2da_cts.def $(FLOW_BUILD)/d2da_cts.v &: $(FLOW_BUILD)/d2da_cts.hash
	rm -f $(FLOW_BUILD)/d2da_cts.odb $(FLOW_BUILD)/d2da_cts.def $(FLOW_BUILD)/d2da_cts.v
	set -o pipefail; CTS_OPTIONS='$(CTS_OPTIONS)' $(FLOW_ENV) taskset -c $(FLOW_CPUS) $(PNR) flow/cts.tcl 2>&1 \
	  | tee $(FLOW_BUILD)/d2da_cts.log

# ROUTING
ROUTE_INPUTS = $(FLOW_BUILD)/d2da_cts.odb $(FLOW_COMMON) $(FLOW_CONSTRAINTS) flow/corners.tcl flow/route.tcl

$(FLOW_BUILD)/d2da_route.hash: $(ROUTE_INPUTS) flow-force
	$(call hash_inputs,$(ROUTE_INPUTS))

$(FLOW_BUILD)/d2da_route.odb $(FLOW_BUILD)/d2da_route.def &: $(FLOW_BUILD)/d2da_route.hash
	rm -f $(FLOW_BUILD)/d2da_route.odb $(FLOW_BUILD)/d2da_route.def
	$(RUN_PNR) flow/route.tcl 2>&1 | tee $(FLOW_BUILD)/d2da_route.log

# EXTRACTION
# The stages that time extracted wires read the open extractor's parasitics of
# the routed DEF, which are the ones that sign-off reads (runs/hold-margin.rst).
EXTRACTOR ?= openroad
EXTRACT = set -o pipefail; PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(FLOW_BUILD) EXTRACT_DEF=$< EXTRACT_SPEF=$@.new \
  taskset -c $(FLOW_CPUS) $(EXTRACTOR) -threads $(PNR_THREADS) -no_splash -exit flow/extract.tcl

$(FLOW_BUILD)/%.spef: $(FLOW_BUILD)/%.def flow/extract.tcl flow/settings.tcl
	rm -f $@
	$(EXTRACT) 2>&1 | tee $(FLOW_BUILD)/$*_extract.log
	mv $@.new $@

# ECO
# Threshold swaps on the routed database for the last setup misses on
# extracted wires. The first script picks them, the second makes them on a
# clean copy of the routed database.
ECO_INPUTS = $(FLOW_BUILD)/d2da_route.odb $(FLOW_BUILD)/d2da_route.spef $(FLOW_COMMON) $(FLOW_CONSTRAINTS) \
  flow/corners.tcl flow/eco.tcl flow/eco_apply.tcl

$(FLOW_BUILD)/d2da_eco.hash: $(ECO_INPUTS) flow-force
	$(call hash_inputs,$(ECO_INPUTS))

$(FLOW_BUILD)/d2da_eco.odb $(FLOW_BUILD)/d2da_eco.def &: $(FLOW_BUILD)/d2da_eco.hash
	rm -f $(FLOW_BUILD)/d2da_eco.odb $(FLOW_BUILD)/d2da_eco.def $(FLOW_BUILD)/d2da_eco_swaps.txt
	$(RUN_PNR) flow/eco.tcl 2>&1 | tee $(FLOW_BUILD)/d2da_eco.log
	$(RUN_PNR) flow/eco_apply.tcl 2>&1 | tee $(FLOW_BUILD)/d2da_eco_apply.log

# FINAL VIEWS
FINAL_INPUTS = $(FLOW_BUILD)/d2da_eco.odb $(FLOW_COMMON) $(FLOW_CONSTRAINTS) flow/corners.tcl flow/final.tcl

$(FLOW_BUILD)/d2da_final.hash: $(FINAL_INPUTS) flow-force
	$(call hash_inputs,$(FINAL_INPUTS))

FINAL_OUTPUTS = $(addprefix $(FLOW_BUILD)/d2da_final.,odb def v)

$(FINAL_OUTPUTS) &: $(FLOW_BUILD)/d2da_final.hash
	rm -f $(FINAL_OUTPUTS)
	$(RUN_PNR) flow/final.tcl 2>&1 | tee $(FLOW_BUILD)/d2da_final.log

$(FLOW_BUILD)/d2da_final_timing_%.txt: $(FLOW_BUILD)/d2da_final.odb $(FLOW_BUILD)/d2da_final.spef flow/final_timing.tcl \
    $(FLOW_COMMON) $(FLOW_CONSTRAINTS)
	rm -f $@
	$(RUN_PNR_CORNER) flow/final_timing.tcl 2>&1 | tee $(FLOW_BUILD)/d2da_final_timing_$*.log
	test -s $@

# GDS
GDS_PYTHON ?= $(PYTHON_EXE)
CELL_GDS = $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_INPUTS = $(FLOW_BUILD)/d2da_final.def $(PLATFORM_LEFS) $(CELL_GDS) $(PLATFORM_DIR)/KLayout/asap7.lyt flow/gds.py

$(FLOW_BUILD)/d2da_final.gds.hash: $(GDS_INPUTS) flow-force
	$(call hash_inputs,$(GDS_INPUTS))

$(FLOW_BUILD)/d2da_final.gds: $(FLOW_BUILD)/d2da_final.gds.hash
	rm -f $@
	set -o pipefail; taskset -c $(FLOW_CPUS) $(GDS_PYTHON) flow/gds.py --def $(FLOW_BUILD)/d2da_final.def --top d2da \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(PLATFORM_LEFS)) \
	  $(addprefix --gds ,$(CELL_GDS)) --out $@ 2>&1 | tee $(FLOW_BUILD)/d2da_gds.log

# ROUTED LAYOUT PICTURE
$(FLOW_BUILD)/d2da_final.png: $(FLOW_BUILD)/d2da_final.def flow/final_image.tcl
	rm -f $@
	set -o pipefail; QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(FLOW_BUILD) \
	  $(LAYOUT_VIEWER) -no_splash -exit flow/final_image.tcl 2>&1 | tee $(FLOW_BUILD)/final_image.log
	test -s $@
	convert $@ -resize 800x $(FLOW_BUILD)/d2da_final_small.png

# CLOCK AND VT MEASUREMENTS
# Each report is kept only when its check passes. The clock report reads the
# tree stage (estimated wires) or the final database (extracted wires).
$(FLOW_BUILD)/%_clock.txt: $(FLOW_BUILD)/%.odb $(FLOW_COMMON) $(FLOW_CONSTRAINTS) flow/clock_report.tcl
	rm -f $@
	set -o pipefail; CLOCK_DB=$< CLOCK_REPORT=$@.new $(FLOW_ENV) \
	  taskset -c $(FLOW_CPUS) $(PNR) flow/clock_report.tcl 2>&1 | tee $(FLOW_BUILD)/$*_clock.log
	mv $@.new $@

$(FLOW_BUILD)/d2da_final_clock.txt: $(FLOW_BUILD)/d2da_final.spef

$(FLOW_BUILD)/d2da_final_vt.txt: $(FLOW_BUILD)/d2da_final.def flow/vt_share.py
	set -o pipefail; $(FLOW_PYTHON) flow/vt_share.py $(FLOW_BUILD)/d2da_final.def | tee $@.new
	mv $@.new $@

.PHONY: cts route eco final gds layout-final clock-report-cts clock-report vt-share
cts: $(FLOW_BUILD)/d2da_cts.odb
route: $(FLOW_BUILD)/d2da_route.odb
eco: $(FLOW_BUILD)/d2da_eco.odb
final: $(FLOW_BUILD)/d2da_final.odb $(FLOW_BUILD)/d2da_final_timing_ss.txt $(FLOW_BUILD)/d2da_final_timing_ff.txt
gds: $(FLOW_BUILD)/d2da_final.gds
layout-final: $(FLOW_BUILD)/d2da_final.png
clock-report-cts: $(FLOW_BUILD)/d2da_cts_clock.txt
clock-report: $(FLOW_BUILD)/d2da_final_clock.txt
vt-share: $(FLOW_BUILD)/d2da_final_vt.txt

# HAND-OFF VIEWS
HANDOFF_DIR ?= $(BUILD)/handoff
VIEWS_SDC ?= constraints/d2da_views.sdc
HANDOFF_ENV = $(FLOW_ENV) HANDOFF_DIR=$(HANDOFF_DIR) VIEWS_SDC=$(VIEWS_SDC)
HANDOFF_MODES = func shift
STA ?= sta

$(HANDOFF_DIR)/d2da.lef: $(FLOW_BUILD)/d2da_final.odb flow/handoff.tcl
	mkdir -p $(HANDOFF_DIR)
	set -o pipefail; HANDOFF_VIEW=lef $(HANDOFF_ENV) taskset -c $(FLOW_CPUS) $(PNR) flow/handoff.tcl 2>&1 \
	  | tee $(HANDOFF_DIR)/lef.log

$(HANDOFF_DIR)/d2da_%.lib: $(FLOW_BUILD)/d2da_final.odb $(FLOW_BUILD)/d2da_final.spef flow/handoff.tcl $(FLOW_CONSTRAINTS)
	mkdir -p $(HANDOFF_DIR)
	set -o pipefail; HANDOFF_VIEW=$* $(HANDOFF_ENV) taskset -c $(FLOW_CPUS) $(PNR) flow/handoff.tcl 2>&1 \
	  | tee $(HANDOFF_DIR)/lib_$*.log

$(HANDOFF_DIR)/d2da_pins.csv: $(FLOW_BUILD)/d2da_final.def flow/pin_order.py
	mkdir -p $(HANDOFF_DIR)
	$(FLOW_PYTHON) flow/pin_order.py --def $< --out $@

$(addprefix $(HANDOFF_DIR)/d2da.,gds v spef): $(HANDOFF_DIR)/d2da.%: $(FLOW_BUILD)/d2da_final.%
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# CONSTRAINTS BY MODE
# Each mode is read as sign-off reads it and written back as plain SDC, with the
# port budgets' reference resolved, because the I/O die team has no sign-off
# helpers.
HANDOFF_SDC = $(HANDOFF_MODES:%=$(HANDOFF_DIR)/d2da_%.sdc)

$(HANDOFF_SDC): $(HANDOFF_DIR)/d2da_%.sdc: $(FLOW_BUILD)/d2da_final.odb $(FLOW_COMMON) $(FLOW_CONSTRAINTS) \
    flow/handoff_sdc.tcl
	mkdir -p $(HANDOFF_DIR)
	set -o pipefail; HANDOFF_MODE=$* MODE_SDC=constraints/d2da_$*.sdc $(HANDOFF_ENV) \
	  taskset -c $(FLOW_CPUS) $(PNR) flow/handoff_sdc.tcl 2>&1 | tee $(HANDOFF_DIR)/sdc_$*.log

# TIMING OF THE DELIVERED VIEWS
# The open timer runs in the hand-off folder and reads the kit's slow libraries
# and the delivered netlist, parasitics and constraints, nothing else.
HANDOFF_STA = $(HANDOFF_MODES:%=$(HANDOFF_DIR)/d2da_sta_%.txt)

$(HANDOFF_STA): $(HANDOFF_DIR)/d2da_sta_%.txt: $(HANDOFF_DIR)/d2da.v $(HANDOFF_DIR)/d2da.spef \
    $(HANDOFF_DIR)/d2da_%.sdc flow/handoff_sta.tcl
	rm -f $@
	cd $(HANDOFF_DIR) && STA_MODE=$* PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) \
	  taskset -c $(FLOW_CPUS) $(STA) -no_init -no_splash -exit $(abspath flow/handoff_sta.tcl)
	test -s $@

$(HANDOFF_DIR)/d2da_sta.txt: $(HANDOFF_STA)
	cat $^ > $@.new
	mv $@.new $@

# ABSTRACT AGAINST LAYOUT
$(HANDOFF_DIR)/d2da_abstract.txt: $(HANDOFF_DIR)/d2da.lef $(FLOW_BUILD)/d2da_final.def flow/check_abstract.py
	set -o pipefail; taskset -c $(FLOW_CPUS) $(FLOW_PYTHON) flow/check_abstract.py --lef $(HANDOFF_DIR)/d2da.lef \
	  --def $(FLOW_BUILD)/d2da_final.def | tee $@.new
	mv $@.new $@

# Copies of the sourcing constraint files from earlier hand-offs are removed.
.PHONY: handoff
handoff: $(addprefix $(HANDOFF_DIR)/d2da.,gds v spef lef) $(HANDOFF_DIR)/d2da_ss.lib $(HANDOFF_DIR)/d2da_ff.lib \
    $(HANDOFF_DIR)/d2da_pins.csv $(HANDOFF_SDC) $(HANDOFF_DIR)/d2da_sta.txt $(HANDOFF_DIR)/d2da_abstract.txt
	rm -f $(HANDOFF_DIR)/d2da_common.sdc $(HANDOFF_DIR)/d2da_ports.sdc
