# TIMING OF ONE CORNER
# Each corner is timed in a session of its own, as sign-off times it. The port
# budgets hang on the register whose clock arrival is nearest the mean at every
# corner loaded, so a session of both corners gives the fast corner's port paths
# a reference 3.6 ps later than sign-off's and reads their hold that much high.
# A session of one corner takes a reference 1.5 ps earlier than sign-off's.
set corner $::env(TIMING_CORNER)
if {$corner eq "ff"} {
  rename read_liberty read_liberty_slow
  proc read_liberty {path} {
    read_liberty_slow [string map {_SS_ _FF_} $path]
  }
}
source [file join [file dirname [info script]] load.tcl]

read_db $build_dir/d2da_final.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $build_dir/d2da_final.spef

set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set summary [format "d2da_final %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $corner $setup $hold]
puts $summary
set channel [open $build_dir/d2da_final_timing_$corner.txt w]
puts $channel $summary
close $channel

report_checks -path_delay max -group_path_count 5 > $build_dir/d2da_final_paths_$corner.rpt
report_checks -path_delay min -group_path_count 5 > $build_dir/d2da_final_hold_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/d2da_final_electrical_$corner.rpt
