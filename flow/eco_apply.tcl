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

global_connect
check_supply_pins
check_placement -verbose -report_file_name $build_dir/d2da_eco_legal.rpt
save_stage d2da_eco
