# BENCH ON THE NETLIST
# The testbench meets the block at its pins only, so the netlist takes the RTL's place unchanged.
BENCH_NETLIST ?= $(BUILD)/flow/d2da_final.v
BENCH_NETLIST_RUNS := test=latency test=replay
BENCH_NETLIST_FILES = $(CELL_MODELS) $(SIM_BUILD)/bench_physical.v $(MACRO_MODELS) $(BENCH_NETLIST) $(BENCH_TB)

$(SIM_BUILD)/bench_physical.v: $(BENCH_NETLIST)
	mkdir -p $(@D)
	{ grep -ohE '^\s*(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)\b' $< || true; } \
	  | sort -u | awk '{ print "module " $$1 ";\nendmodule" }' > $@

# A failed check of the testbench only prints BENCH FAIL and poppy still exits 0, so the
# verdict is read from the log as well as from the exit status.
.PHONY: bench-netlist
bench-netlist: $(BENCH_NETLIST_FILES)
	printf '%s\n' -nospecify $(BENCH_NETLIST_FILES) > $(SIM_BUILD)/bench_netlist.f
	@failed=0; \
	for run in $(BENCH_NETLIST_RUNS); do \
	  log=$(SIM_BUILD)/bench_netlist.$$run.log; \
	  start=$$(date +%s); \
	  $(POPPY) -f $(SIM_BUILD)/bench_netlist.f --top d2da_tb $$(echo +$$run | sed 's/,/ +/g') \
	    +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  verdict=$$(grep -e '^BENCH PASS$$' -e '^BENCH FAIL' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "$$run: pass in $$(( $$(date +%s) - start )) s"; \
	  else \
	    echo "$$run: FAIL (exit $$status), see $$log"; \
	    failed=1; \
	  fi; \
	  grep -e '^FIGURE' -e '^LATENCY' $$log || true; \
	done; \
	exit $$failed
