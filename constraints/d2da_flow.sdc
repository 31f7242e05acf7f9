# CLOCK
create_clock -name clk -period 889 [get_ports clk]

# MODE
# scan_en is left free here, so that synthesis and placement repair the capture paths and the
# shift paths together. Sign-off holds it at 0 or 1 in each mode.
source [file join [file dirname [info script]] d2da_common.sdc]
source [file join [file dirname [info script]] d2da_ports.sdc]

# Scan enable
# scan_en changes only between shift and capture at the 100 MHz test rate, and neither mode
# times it. Its setup at the fabric clock is cut so that it costs no buffers, while hold is
# still repaired on the capture and shift paths.
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
