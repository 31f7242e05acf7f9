BUILD ?= build
BENCH_BUILD := $(BUILD)/bench
BENCH_RTL := rtl/d2da_pkg.sv $(filter-out rtl/d2da_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard models/*.sv))
BENCH_TB := tb/d2da_ref_pkg.sv tb/d2da_remote.sv tb/d2da_tb.sv
BENCH_RUNS := test=workload test=latency test=replay test=random,seed=1 test=random,seed=2 \
              test=order test=map test=credit test=reset test=start test=windows test=backlog,order
BENCH_PERIOD_NS := 0.889
BENCH_JOBS ?= 8

.PHONY: bench

$(BENCH_BUILD)/obj/Vd2da_tb: $(BENCH_RTL) $(BENCH_TB)
	mkdir -p $(@D)
	verilator --binary --timing -j $(BENCH_JOBS) --timescale 1ns/1ps -Wno-fatal --output-split-cfuncs 1000 --top-module d2da_tb \
	  -Mdir $(BENCH_BUILD)/obj $(BENCH_RTL) $(BENCH_TB)

# A run passes when its last line, apart from the simulator's own report, is BENCH PASS.
bench: $(BENCH_BUILD)/obj/Vd2da_tb
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_BUILD)/$$run.log; \
	  $(BENCH_BUILD)/obj/Vd2da_tb $$(echo +$$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  verdict=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
	    echo "$$run: pass"; \
	  else \
	    echo "$$run: FAIL, see $$log"; \
	    failed=1; \
	  fi; \
	  grep -e '^FIGURE' -e '^LATENCY' $$log || true; \
	done; \
	exit $$failed
