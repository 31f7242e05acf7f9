source [file join [file dirname [info script]] corners.tcl]

read_db $build_dir/d2da_route.odb

# THRESHOLD SWAPS
set block [ord::get_db_block]
set db [ord::get_db]
set count 0
foreach line [split [string trim [read_file $build_dir/d2da_eco_swaps.txt]] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    stop "swap line not found in the routed database: $line"
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    stop "swap of $name to $master_name changes the footprint"
  }
  if {![$inst swapMaster $master]} {
    stop "swap of $name to $master_name refused"
  }
  incr count
}
puts "eco swaps made: $count"

# ROUTER VIOLATIONS
# The router keeps every wire it finds in place, so taking out the wires of
# the nets in a violation has it route just those again.
set nets {}
foreach line [split [read_file $build_dir/d2da_route_drc.rpt] "\n"] {
  if {[regexp {^\s*srcs:(.*)} $line -> sources]} {
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.+)$} $source -> name] && $name ni $nets} {
        lappend nets $name
      }
    }
  }
}
puts "nets in router violations: [llength $nets]"
if {[llength $nets]} {
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      stop "net $name of the violation report not found"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -output_drc $build_dir/d2da_eco_drc.rpt -droute_end_iter $route_iterations \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
  if {![file exists $build_dir/d2da_eco_drc.rpt]} {
    stop "the router wrote no violation report"
  }
} else {
  file copy -force $build_dir/d2da_route_drc.rpt $build_dir/d2da_eco_drc.rpt
}
set violations [llength [lsearch -all -regexp [split [read_file $build_dir/d2da_eco_drc.rpt] "\n"] {^violation type}]]
puts "router violations after the ECO: $violations"
set channel [open $build_dir/d2da_eco_summary.txt w]
puts $channel "threshold swaps: $count"
puts $channel "nets routed again: [llength $nets]"
puts $channel "router violations: $violations"
close $channel

global_connect
check_supply_pins
check_placement -verbose -report_file_name $build_dir/d2da_eco_legal.rpt
save_stage d2da_eco
