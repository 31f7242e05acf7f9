source [file join [file dirname [info script]] corners.tcl]

read_db $build_dir/d2da_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# GLOBAL ROUTE
# Global routing fails on congestion, which stops the stage before detailed routing.
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -guide_file $build_dir/d2da_route.guide \
  -congestion_report_file $build_dir/d2da_route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_corner_summary d2da_groute

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
hold_clock_tree 1
repair_design
repair_timing -setup -setup_margin 0 -max_passes 2
unset_dont_use $hold_delay_cells
# Extraction took up to 12 ps of hold at FF past the global-route estimate, so this last repair
# keeps a wider margin than the tree stage.
repair_timing -hold -hold_margin [expr {$hold_margin + 6}] -max_buffer_percent $hold_buffer_percent
set_dont_use $dont_use_cells
# Delay cells from the hold repair can drive a long net past the slew limit.
repair_design
hold_clock_tree 0
detailed_placement
global_route -end_incremental
global_connect
check_supply_pins

estimate_parasitics -global_routing
report_corner_summary d2da_repaired

# FILL
# Before detailed routing, so that the router sees the decap cells' M1 shapes;
# placed after routing, decap cells can break spacing to the wires.
filler_placement $fill_cells
global_connect
check_supply_pins
check_placement -verbose -report_file_name $build_dir/d2da_route_legal.rpt
report_design_area

# DETAILED ROUTE
# The iteration limit ends a route that does not converge, with its violations
# left in the report.
detailed_route -output_drc $build_dir/d2da_route_drc.rpt -droute_end_iter $route_iterations \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
if {![file exists $build_dir/d2da_route_drc.rpt]} {
  stop "the router wrote no violation report"
}
set violations [llength [lsearch -all -regexp [split [read_file $build_dir/d2da_route_drc.rpt] "\n"] {^violation type}]]
puts "router violations: $violations"

# ANTENNAS
set antenna_nets [check_antennas -report_file $build_dir/d2da_route_antenna.rpt]
puts "antenna violations: $antenna_nets"

set channel [open $build_dir/d2da_route_summary.txt w]
puts $channel "router violations: $violations"
puts $channel "antenna violations: $antenna_nets"
close $channel

# Saved before extraction, which drops the router's patches.
save_stage d2da_route
