# CLOCK
create_clock -name clk -period 889 [get_ports clk]

# MODE
# Only synthesis reads this file, and scan_en is left free here. The layout times the design from
# global placement to the final timing with d2da_func.sdc, which holds scan_en at 0, and its
# floorplan, pin, scan swap and power grid stages read no constraints. Sign-off holds scan_en at 0
# or 1 in each mode.
source [file join [file dirname [info script]] d2da_common.sdc]
source [file join [file dirname [info script]] d2da_ports.sdc]

# Scan enable
# scan_en changes only between shift and capture at the 100 MHz test rate, and neither mode
# times it. Its setup at the fabric clock is cut so that synthesis spends no buffers on it.
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
