source [file join [file dirname [info script]] load.tcl]

read_db $build_dir/d2da_global.odb
read_constraints $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# INPUT BUFFERS
# Every switching input meets one buffer before any logic, so that the load seen
# from outside is one known pin.
buffer_ports -inputs -buffer_cell $input_buffer

# OUTPUT BUFFERS
# Register outputs leave through the inverter after the scan flop's QN. An
# output that a logic gate drives gets a buffer of its own, so that the port
# sees one known cell.
set output_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [[$iterm getInst] getMaster]
    if {![regexp $output_driver_pattern [$driver getName]]} {
      puts "output buffer: [$bterm getName] was driven by [$driver getName]"
      regsub -all {[^A-Za-z0-9_]} [$bterm getName] _ base
      insert_buffer -net [$net getName] -buffer_cell $output_buffer -buffer_name ${base}_obuf -net_name ${base}_onet
      incr output_buffers
    }
  }
}
puts "output buffers: $output_buffers"

# DETAILED PLACEMENT
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10
detailed_placement
global_connect
check_supply_pins
check_placement -verbose -report_file_name $build_dir/d2da_placed_legal.rpt

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
check_constraints $build_dir/d2da_placed_checks.rpt
report_timing_summary d2da_placed

# STATIC DROP ESTIMATE
# The platform leaves M8 and M9 without resistance, which stops the grid
# analysis, so the extraction rules' values are set here.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
foreach net [list $supply_net $ground_net] {
  check_power_grid -net $net -error_file $build_dir/d2da_placed_grid_$net.rpt
  analyze_power_grid -net $net -voltage_file $build_dir/d2da_placed_ir_$net.csv
}

save_stage d2da_placed
write_verilog -remove_cells [list $tap_master] $build_dir/d2da_placed.v
