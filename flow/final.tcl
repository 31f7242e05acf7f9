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
# Written before extraction, which drops the router's patches.
save_stage d2da_final
set physical_only [concat $tap_master $fill_cells]
write_verilog -remove_cells $physical_only $build_dir/d2da_final.v

# TIMING ON EXTRACTED WIRES
# ASAP7 has one set of extraction rules, so both corners share the parasitics.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/d2da_final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/d2da_final.spef
}
report_corner_summary d2da_final
report_checks -path_delay max -scenes ss -group_path_count 5 > $build_dir/d2da_final_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 > $build_dir/d2da_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/d2da_final_electrical.rpt
report_design_area
