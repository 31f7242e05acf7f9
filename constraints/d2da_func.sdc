# CLOCK
create_clock -name clk -period 889 [get_ports clk]

# MODE
# Shift is off, so the scan flops capture from their data pins and the SRAM enables follow the logic.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] d2da_common.sdc]
source [file join [file dirname [info script]] d2da_ports.sdc]
