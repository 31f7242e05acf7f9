source [file join [file dirname [info script]] settings.tcl]

set view $::env(HANDOFF_VIEW)
set out_dir $::env(HANDOFF_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# LIBRARIES OF ONE CORNER
# Each timing view is written in a session of its own, since with several corners
# loaded the fast view takes the slow clock-to-output.
if {$view eq "ff"} {
  set libs $fast_libs
  foreach master $macro_masters {
    lappend libs $platform_dir/lib/NLDM/$master.lib
  }
} else {
  set libs $slow_libs
}
foreach lib $libs {
  read_liberty $lib
}

read_db $build_dir/d2da_final.odb

# ABSTRACT
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/d2da.lef
  exit
}

# TIMING VIEW
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $build_dir/d2da_final.spef
write_timing_model -library_name d2da_$view $out_dir/d2da_$view.lib
