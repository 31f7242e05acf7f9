# CLOCK
create_clock -name clk -period 889 [get_ports clk]

# MODE
set_case_analysis 0 [get_ports scan_en]

set ::views_without_drivers 1
source [file join [file dirname [info script]] d2da_common.sdc]
source [file join [file dirname [info script]] d2da_ports.sdc]
