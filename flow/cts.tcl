source [file join [file dirname [info script]] corners.tcl]

read_db $build_dir/d2da_placed.odb
read_constraints $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set tree_masters [concat $clock_root_buffer $clock_buffers]

# MACRO CLOCK PINS
# The tree builder puts the macros on a tree of their own, which clocks them
# well before the flops. Their pins are taken off the clock here and hung on
# the register tree once it is built.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm $macro_clock_pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      stop "macro [$inst getName] has no clock on $macro_clock_pin"
    }
    lappend macro_pins $iterm
    $iterm disconnect
  }
}
puts "[llength $macro_pins] macro clock pins taken off the clock"

# CLOCK TREE
# Limits of skew and slew that only some tree builders take come from the
# tool's make include, in CTS_OPTIONS.
set tree_options [expr {[info exists ::env(CTS_OPTIONS)] ? $::env(CTS_OPTIONS) : ""}]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -apply_ndr none {*}$tree_options
report_cts -out_file $build_dir/d2da_cts_tree.rpt

# Nets reached from the clock port through tree buffers alone, without a
# clock gate on the way.
proc free_clock_nets {port masters} {
  set start [[[ord::get_db_block] findBTerm $port] getNet]
  set nets {}
  set queue [list $start]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] in $masters} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

proc drives_registers {net pattern} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp $pattern [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc drives_only_buffers {net masters} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {[[[$iterm getInst] getMaster] getName] ni $masters} {
        return 0
      }
    }
  }
  return [expr {$loads > 0}]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set free_nets [free_clock_nets $clock_port $tree_masters]
set trunk_nets {}
set leaf_nets {}
foreach net $free_nets {
  if {[drives_only_buffers $net $tree_masters]} {
    lappend trunk_nets $net
  } elseif {[drives_registers $net $scan_flop_pattern]} {
    lappend leaf_nets $net
  }
}
puts "clock tree: [llength $trunk_nets] trunk nets, [llength $leaf_nets] ungated leaf nets"

# HANG THE MACROS
# Each macro joins the net that feeds the register leaf buffer nearest its
# pin. That clocks it about one buffer ahead of the registers around it, which
# the 50 ps hold of its inputs needs, and keeps its wire off the leaf.
set leaf_drivers {}
foreach net $leaf_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set feed ""
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set feed [$iterm getNet]
    }
  }
  if {$feed ne ""} {
    lappend leaf_drivers [list $feed {*}[pin_centre $driver]]
  }
}
if {![llength $leaf_drivers]} {
  stop "the clock tree has no ungated register leaf"
}
foreach iterm $macro_pins {
  lassign [pin_centre $iterm] x y
  set best ""
  set best_distance inf
  foreach entry $leaf_drivers {
    lassign $entry net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "macro %s on %s, %.1f um from the leaf buffer" [[$iterm getInst] getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# TRUNK RULE
# Trunk nets carry no register pins, so a wider rule on them costs few tracks.
create_ndr -name [dict get $trunk_rule name] -width [dict get $trunk_rule width] \
  -spacing [dict get $trunk_rule spacing]
foreach net $trunk_nets {
  assign_ndr -ndr [dict get $trunk_rule name] -net [$net getName]
}

# PORT BUDGETS AFTER THE TREE
# The SDC is read again with the tree in place, so that the port delays count
# from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# PORT NETS
# Timing repair can rebuild a cone through an input buffer and hang a gate straight on the port.
# From here on an input port that meets one buffer keeps it. The clock and scan_en, whose nets
# fan out further, are left to the tree and to repair.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq "clk" || $net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set_dont_touch [get_nets [$net getName]]
}

# REPAIR
hold_clock_tree 1
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -max_passes 4
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance} > $build_dir/d2da_cts_hold_before.rpt

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
# The delay cells are barred from synthesis and placement, and are freed for
# hold alone. Each stands for about four buffers.
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $dont_use_cells
hold_clock_tree 0

# Hold cells, and those among them that drive macro inputs
set hold_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr hold_cells
  }
}
set macro_inputs 0
set macro_padded 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq $macro_clock_pin} {
      continue
    }
    incr macro_inputs
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && ![dict exists $before [[$driver getInst] getName]]} {
      incr macro_padded
    }
  }
}
puts "hold repair added $hold_cells cells; $macro_padded of $macro_inputs macro inputs are driven by one"

# DETAILED PLACEMENT
detailed_placement
global_connect
check_supply_pins
check_placement -verbose -report_file_name $build_dir/d2da_cts_legal.rpt

# TIMING
estimate_parasitics -placement
report_corner_summary d2da_cts
report_design_area
report_clock_latency -scenes ss > $build_dir/d2da_cts_latency.rpt
report_clock_skew -scenes ss >> $build_dir/d2da_cts_latency.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 > $build_dir/d2da_cts_hold.rpt
report_checks -path_delay max -scenes ss -group_path_count 5 > $build_dir/d2da_cts_paths.rpt
set channel [open $build_dir/d2da_cts_hold_cells.txt w]
puts $channel "hold repair cells: $hold_cells"
puts $channel "macro inputs driven by a hold cell: $macro_padded of $macro_inputs"
close $channel

# Inputs that drive nothing (unused AHB-Lite attributes) are listed as
# unconstrained endpoints once their delays name a reference pin, so they are
# left out of the check.
set unloaded {}
foreach port [get_ports -filter "direction == input" *] {
  set net [get_nets -quiet -of_objects $port]
  if {$net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unloaded [string map {[ \\[ ] \\]} [get_full_name $port]]
  }
}
check_constraints $build_dir/d2da_cts_checks.rpt [expr {[llength $unloaded] ? "^([join $unloaded |])\$" : ""}]

save_stage d2da_cts
write_verilog -remove_cells [list $tap_master] $build_dir/d2da_cts.v
