source [file join [file dirname [info script]] corners.tcl]

read_db $build_dir/d2da_route.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# TIMING ON EXTRACTED WIRES
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/d2da_route.spef
}
report_corner_summary d2da_eco_before
report_checks -path_delay max -scenes ss -group_path_count 5 > $build_dir/d2da_eco_before_paths.rpt

# THRESHOLD SWAPS ON LATE PATHS
# Only cells of the same footprint change flavour, so the routed wires stay as
# they are. The swaps are written out and made on a fresh copy of the routed
# database.
set masters_before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set eco_setup_margin 10
repair_timing -setup -sequence vt_swap -match_cell_footprint -setup_margin $eco_setup_margin
report_corner_summary d2da_eco_swapped

# THRESHOLD SWAPS ON EARLY PATHS
# The margin is read on the same extraction as sign-off's, and a top that
# times the block flat reads some picoseconds less. On each hold path at FF
# under the margin, the cell nearest the launch that keeps the setup reserve
# at SS takes the next slower flavour of its footprint (SLVT to LVT, LVT to
# RVT); then the paths are read again.
set eco_hold_margin 12
set eco_hold_setup_reserve 60
set eco_hold_rounds 6
set slower {SL L L R}
set hold_swaps 0
for {set round 1} {$round <= $eco_hold_rounds} {incr round} {
  set ends [find_timing_paths -path_delay min -scenes ff -slack_max $eco_hold_margin \
    -group_path_count 100000 -endpoint_path_count 1]
  set picked [dict create]
  foreach end $ends {
    set start [get_property $end startpoint]
    set outputs {}
    # The path's pins run from the capture back to the startpoint, which is the
    # launching register's output.
    foreach pin [[$end path] pins] {
      if {[sta::pin_direction $pin] eq "output"} {
        lappend outputs $pin
      }
      if {$pin eq $start} {
        break
      }
    }
    # From the launch towards the capture.
    foreach pin [lreverse $outputs] {
      set inst [[sta::sta_to_db_inst [$pin instance]] getName]
      set master [get_property [$pin instance] ref_name]
      if {![regexp {^(.+_ASAP7_75t_)(SL|L)$} $master -> stem tag]} {
        continue
      }
      if {[get_property $pin slack_max] < $eco_hold_setup_reserve} {
        continue
      }
      set target $stem[dict get $slower $tag]
      if {[llength [get_lib_cells */$target]] == 0} {
        continue
      }
      dict set picked $inst $target
      break
    }
  }
  puts "eco hold round $round: [llength $ends] endpoints under $eco_hold_margin ps at FF, [dict size $picked] cells to swap"
  if {![dict size $picked]} {
    break
  }
  dict for {inst target} $picked {
    replace_cell $inst [lindex [get_lib_cells */$target] 0]
    incr hold_swaps
  }
}
puts "eco hold swaps: $hold_swaps"
report_corner_summary d2da_eco_hold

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
