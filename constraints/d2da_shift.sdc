# CLOCK
create_clock -name clk -period 10000 [get_ports clk]

# MODE
# Shift is on, so every scan flop loads its neighbour and the SRAM enables are held off.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] d2da_common.sdc]

# PORT LOADS
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every data port, scan chain ends included
set inputs [get_ports -filter "direction == input" {axi* phy_rx* ahb_* scan_in*}]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
