source [file join [file dirname [info script]] load.tcl]

read_db $build_dir/power_grid.odb
read_constraints $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Scan inputs are stitched only after this step, so their SI pins are left out.
check_constraints $build_dir/d2da_global_setup.rpt {/SI$}

# GLOBAL PLACEMENT
# The scan enable is kept out of the placer's repairs and gets its own tree below.
set_dont_touch [get_nets $scan_enable_port]
global_placement -timing_driven -density $place_density
unset_dont_touch [get_nets $scan_enable_port]

# SCAN
source [file join [file dirname [info script]] scan_stitch.tcl]
global_connect
check_supply_pins

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
check_constraints $build_dir/d2da_global_checks.rpt
report_timing_summary d2da_global

save_stage d2da_global
write_verilog -remove_cells [list $tap_master] $build_dir/d2da_global.v
