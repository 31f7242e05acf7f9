set top $env(SYNTH_TOP)
set out $env(SYNTH_DIR)

# LIBRARIES
read_liberty $env(CELL_LIBS)
read_liberty -dont_use {*_ASAP7_75t_R} $env(DRIVER_LIBS)
read_liberty $env(MACRO_LIBS)

# CELLS
# Layout swaps each DFFHQN flop for a scan flop, so scan flops stay out here, and so does
# DFFHQx4, which has no scan twin. The weak xp cells are barred as in the platform.
set_dont_use {SDF* DFFHQx4* *x1p*_ASAP7* *xp*_ASAP7*}

# DESIGN
read_rtl -top $top -ignore_assertions $env(SYNTH_FILES)

# SETTINGS
set_thread_count $env(SYNTH_THREADS)

# Registers keep their names and polarity, so that the netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Hand-written bit chains, such as the free-tag search of the tracker, are built again as trees.
set_design_rules -rebuild chains

set_clock_gating -cells $env(CLOCK_GATE_CELL) -min_bits 8

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $out/d2da_synth.sdc

# Port budgets count from the registers' mean clock arrival, not from the clock pin. A latency of
# 0 keeps the estimate from charging the clock tree's depth to every port path.
set_clock_latency 0 [get_clocks clk]

# SYNTHESIS
synthesize -effort high -stages $out/hints

# RESULTS
write_netlist $out/d2da_synth.v
write_hints $out/hints
write_register_record $out/registers.tsv

# REPORTS
report_results
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 4 > $out/paths.txt
