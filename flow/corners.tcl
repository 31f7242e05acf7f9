# CORNERS
# The common loader reads the slow libraries without a corner. Its reads are
# sent to the slow corner here, and the single macro views to both.
define_corners ss ff
rename read_liberty read_liberty_corner
proc read_liberty {path} {
  read_liberty_corner -corner ss $path
  if {[string match *fakeram7_* $path]} {
    read_liberty_corner -corner ff $path
  }
}
source [file join [file dirname [info script]] load.tcl]
rename read_liberty {}
rename read_liberty_corner read_liberty
foreach lib $fast_libs {
  read_liberty -corner ff $lib
}

proc report_corner_summary {name} {
  global build_dir
  set lines {}
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    set tns [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    lappend lines [format "%s %s: WNS %.1f ps, TNS %.1f ps, worst setup slack %.1f ps, worst hold slack %.1f ps" \
      $name $corner [expr {min($setup, 0)}] $tns $setup $hold]
  }
  puts [join $lines "\n"]
  set channel [open $build_dir/${name}_timing.txt w]
  puts $channel [join $lines "\n"]
  close $channel
}

# Buffers of the clock tree, found from the clock port through buffers and
# clock gates.
proc clock_tree_buffers {port masters gate_pattern} {
  set start [[[ord::get_db_block] findBTerm $port] getNet]
  set buffers {}
  set seen [dict create [$start getName] 1]
  set queue [list $start]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {$name in $masters} {
        lappend buffers $inst
      } elseif {![regexp $gate_pattern $name]} {
        continue
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend queue $next
        }
      }
    }
  }
  return $buffers
}

# The tree is kept out of timing repair, which would otherwise spend its skew
# on setup.
proc hold_clock_tree {on} {
  global clock_port clock_root_buffer clock_buffers clock_gate_pattern
  set buffers [clock_tree_buffers $clock_port [concat $clock_root_buffer $clock_buffers] $clock_gate_pattern]
  foreach inst $buffers {
    $inst setDoNotTouch $on
  }
  puts "[llength $buffers] clock tree buffers [expr {$on ? "held" : "released"}]"
}
