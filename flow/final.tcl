source [file join [file dirname [info script]] corners.tcl]

read_db $build_dir/d2da_eco.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# CHECKS
global_connect
check_supply_pins
check_placement -verbose -report_file_name $build_dir/d2da_final_legal.rpt
foreach net [list $supply_net $ground_net] {
  check_power_grid -net $net -error_file $build_dir/d2da_final_grid_$net.rpt
}

# VIEWS
save_stage d2da_final
set physical_only [concat $tap_master $fill_cells]
write_verilog -remove_cells $physical_only $build_dir/d2da_final.v
