source [file join [file dirname [info script]] corners.tcl]

read_db $build_dir/d2da_route.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/d2da_eco_before.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/d2da_eco_before.spef
}
report_corner_summary d2da_eco_before
report_checks -path_delay max -scenes ss -group_path_count 5 > $build_dir/d2da_eco_before_paths.rpt

# THRESHOLD SWAPS ON LATE PATHS
# Only cells of the same footprint change flavour, so the routed wires stay as
# they are. Extraction drops the router's patches from this database, so the
# swaps are written out and made on a fresh copy of the routed database.
set masters_before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set eco_setup_margin 10
repair_timing -setup -sequence vt_swap -match_cell_footprint -setup_margin $eco_setup_margin
report_corner_summary d2da_eco_swapped

set swaps {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    stop "the repair added instance $name, which a swap list cannot carry"
  }
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $masters_before $name]} {
    lappend swaps [list $name $master]
  }
}
if {[llength [[ord::get_db_block] getInsts]] != [dict size $masters_before]} {
  stop "the repair removed instances, which a swap list cannot carry"
}
set channel [open $build_dir/d2da_eco_swaps.txt w]
foreach swap $swaps {
  puts $channel [join $swap " "]
}
close $channel
puts "eco swaps: [llength $swaps]"
