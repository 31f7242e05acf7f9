source [file join [file dirname [info script]] settings.tcl]

set step $::env(MODEL_CHECK_STEP)    ;# flat, model or table
set out_dir $::env(HANDOFF_DIR)
set work_dir $out_dir/model_check
file mkdir $work_dir

proc stop {message} {
  puts "ERROR: $message"
  exit 1
}

proc read_text {path} {
  if {![file readable $path]} {
    stop "$path is missing"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# INTERFACES
set interfaces {
  AXI          input  axi*
  AXI          output axi*
  {PHY tx}     output phy_tx*
  {PHY rx}     input  phy_rx*
  AHB-Lite     input  ahb_*
  AHB-Lite     output ahb_*
}
set checks {ss {setup} ff {setup hold}}

# TABLE
# Rows are {row interface direction check slack crpr start end}, slack and
# the slack that common path pessimism removal gave in ps.
proc read_rows {path} {
  set rows {}
  foreach line [split [read_text $path] "\n"] {
    if {[lindex $line 0] ne "row"} {
      continue
    }
    lassign $line - name direction check slack crpr
    if {![string is double -strict $slack] || ![string is double -strict $crpr]} {
      stop "unreadable row in $path: $line"
    }
    dict set rows [list $name $direction $check] [lrange $line 4 end]
  }
  return $rows
}

if {$step eq "table"} {
  set format "%-9s %-9s %-6s %-6s %10s %11s %10s %10s %10s"
  set lines [list [format $format Interface Direction Corner Check "Flat (ps)" "Model (ps)" "Diff (ps)" \
    "CRPR (ps)" "Rest (ps)"]]
  set paths {}
  foreach corner {ss ff} {
    set flat [read_rows $work_dir/flat_$corner.txt]
    set model [read_rows $work_dir/model_$corner.txt]
    foreach check [dict get $checks $corner] {
      foreach {name direction pattern} $interfaces {
        set key [list $name $direction $check]
        if {![dict exists $flat $key] || ![dict exists $model $key]} {
          stop "no figure for $name $direction $check at $corner"
        }
        lassign [dict get $flat $key] flat_slack crpr start end
        set model_slack [lindex [dict get $model $key] 0]
        set difference [expr {round(($model_slack - $flat_slack) * 100) / 100.0}]
        lappend lines [format $format $name $direction $corner $check [format %.2f $flat_slack] \
          [format %.2f $model_slack] [format %+.2f $difference] [format %.2f $crpr] \
          [format %+.2f [expr {round(($difference + $crpr) * 100) / 100.0}]]]
        lappend paths [format "%-9s %-6s %-2s %-5s %s -> %s" $name $direction $corner $check $start $end]
      }
    }
  }
  lappend lines "" "Diff is model less flat. CRPR is the slack that the flat path gains from common path" \
    "pessimism removal, which the model can't have, and Rest is the difference left after it." \
    "" "Worst flat paths" "" {*}$paths "" "Reference registers" ""
  foreach corner {ss ff} {
    lappend lines [string trim [read_text $work_dir/reference_$corner.txt]]
  }
  lappend lines "" "The port budgets are set against the clock arrival at the reference register. The model session" \
    "adds its late arrival to the input setup budgets and its early arrival to the input hold budgets, and" \
    "takes its early arrival from the output setup budgets and its late arrival from the output hold budgets."
  write_text $out_dir/d2da_model_check.txt "[join $lines "\n"]\n"
  puts [join $lines "\n"]
  exit
}

# LIBRARIES OF ONE CORNER
set corner $::env(MODEL_CORNER)
if {![dict exists $checks $corner]} {
  stop "MODEL_CORNER is $corner, not ss or ff"
}
if {$corner eq "ff"} {
  set libs $fast_libs
  foreach master $macro_masters {
    lappend libs $platform_dir/lib/NLDM/$master.lib
  }
} else {
  set libs $slow_libs
}

# Worst slack from or to the ports of one interface, in ps, with the path's ends.
proc worst_path {direction pattern check} {
  set ports [get_ports -filter "direction == $direction" $pattern]
  if {![llength $ports]} {
    stop "no $direction ports match $pattern"
  }
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst {}
  foreach end [find_timing_paths $side $ports -path_delay $delay -group_path_count 1] {
    if {[$end is_unconstrained] || ($direction eq "input" && [$end is_output_delay])} {
      continue
    }
    set slack [expr {[$end slack] * 1e12}]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack $end]
    }
  }
  if {![llength $worst] || abs([lindex $worst 0]) > 1e6} {
    stop "no timed $check path $side $direction ports $pattern"
  }
  return $worst
}

# Common path pessimism removed from the path, as slack gained.
proc crpr_credit {end check} {
  set crpr [expr {[$end crpr] * 1e12}]
  return [expr {($check eq "setup" ? $crpr : -$crpr) + 0.0}]
}

proc path_ends {end} {
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  return [list $start $finish]
}

# FLAT BLOCK
if {$step eq "flat"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib $libs {
    read_liberty $lib
  }
  read_db $build_dir/d2da_final.odb

  # The same order as the timing views: the constraints pick their reference
  # register before the parasitics are read.
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]
  read_spef $build_dir/d2da_final.spef

  # REFERENCE REGISTER
  write_sdc $work_dir/flat_$corner.sdc
  set sdc_lines [split [read_text $work_dir/flat_$corner.sdc] "\n"]
  set references {}
  foreach line $sdc_lines {
    if {[regexp {^set_(input|output)_delay .*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> - name]} {
      dict incr references $name
    }
  }
  if {[dict size $references] != 1} {
    stop "port budgets name [dict size $references] reference pins ([dict keys $references]), one expected"
  }
  set reference [lindex [dict keys $references] 0]
  set reference_pin [get_pins $reference]
  set early [get_property $reference_pin arrival_min_rise]
  set late [get_property $reference_pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    stop "no clock arrival at $reference"
  }

  # An input path starts at the late arrival of the reference for setup and
  # at the early one for hold. An output is required against the early
  # arrival for setup and the late one for hold.
  set offsets [dict create input,setup $late input,hold $early output,setup $early output,hold $late]

  # WORST PATHS
  set lines [list [list reference $reference $early $late]]
  foreach check [dict get $checks $corner] {
    foreach {name direction pattern} $interfaces {
      lassign [worst_path $direction $pattern $check] slack end
      set offset [dict get $offsets $direction,$check]
      if {$direction eq "output"} {
        set target [$end target_clk_path]
        set seen [expr {[$target arrival] * 1e12}]
        if {[get_full_name [$target pin]] ne $reference || abs($seen - $offset) > 0.01} {
          stop "$name output $check is required at [get_full_name [$target pin]] at [format %.2f $seen] ps,\
            not at $reference at [format %.2f $offset] ps"
        }
      } else {
        set port [lindex [$end points] 0]
        set port_name [get_full_name [$port pin]]
        set budget [expr {[$port arrival] * 1e12 - $offset}]
        set side [expr {$check eq "setup" ? "-max" : "-min"}]
        set found 0
        foreach line $sdc_lines {
          if {[regexp {^set_input_delay (\S+) } $line -> value] && [string first " $side " $line] >= 0
              && [string first "\[get_ports \{$port_name\}\]" $line] >= 0 && abs($value - $budget) < 0.01} {
            set found 1
          }
        }
        if {!$found} {
          stop "$name input $check starts [format %.2f $budget] ps after the reference, which is no budget of $port_name"
        }
      }
      lappend lines [list row $name $direction $check $slack [crpr_credit $end $check] {*}[path_ends $end]]
    }
  }
  write_text $work_dir/flat_$corner.txt "[join $lines "\n"]\n"
  write_text $work_dir/reference_$corner.txt [format \
    "Reference at %s: %s, clock arrival %.2f ps early and %.2f ps late.\n" $corner $reference $early $late]
  puts [join $lines "\n"]
  exit
}

if {$step ne "model"} {
  stop "MODEL_CHECK_STEP is $step, not flat, model or table"
}

# MODEL TOP
set model_dir $::env(TIMING_VIEWS_DIR)
set flat_lines [split [read_text $work_dir/flat_$corner.txt] "\n"]
set reference_line [lsearch -inline -index 0 $flat_lines reference]
if {[llength $reference_line] != 4} {
  stop "no reference arrival in $work_dir/flat_$corner.txt"
}
lassign $reference_line - reference early late

read_lef $tech_lef
read_lef $model_dir/d2da.lef
read_liberty $model_dir/d2da_$corner.lib

set buses {}
foreach pin [get_lib_pins d2da_$corner/d2da/*] {
  set name [get_name $pin]
  set direction [get_property $pin direction]
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
    if {[dict exists $buses $base]} {
      lassign [dict get $buses $base] direction high
      set bit [expr {max($bit, $high)}]
    }
    dict set buses $base [list $direction $bit]
  } else {
    dict set buses $name [list $direction ""]
  }
}
set declarations {}
set connections {}
dict for {name shape} $buses {
  lassign $shape direction high
  set range [expr {$high eq "" ? "" : "\[$high:0\] "}]
  lappend declarations "  $direction $range$name;"
  lappend connections "    .$name\($name\)"
}
write_text $work_dir/model_top_$corner.v [join [list "module d2da_model_top ([join [dict keys $buses] {, }]);" \
  {*}$declarations "  d2da u_block (" [join $connections ",\n"] "  );" endmodule ""] "\n"]
read_verilog $work_dir/model_top_$corner.v
link_design d2da_model_top

# CONSTRAINTS WITH THE REFERENCE OFFSET
# The model has no register behind its clock pin, so every port budget is
# moved by the clock arrival that the flat block measured at its reference
# register, as the budgets are read. The derates stay, since the model's arcs
# were written without them.
set offsets [dict create set_input_delay,max $late set_input_delay,min $early \
  set_output_delay,max [expr {-$early}] set_output_delay,min [expr {-$late}]]
proc shift_budget {command args} {
  global offsets
  if {"-reference_pin" in $args} {
    stop "$command got a reference pin in the model session"
  }
  set side [expr {"-max" in $args ? "max" : ("-min" in $args ? "min" : "")}]
  set index [lsearch -regexp $args {^-?[0-9.]+$}]
  if {$side eq "" || $index < 0} {
    stop "$command $args gives no -max or -min budget"
  }
  lset args $index [expr {[lindex $args $index] + [dict get $offsets $command,$side]}]
  uplevel 1 [list ${command}_unshifted {*}$args]
}
foreach command {set_input_delay set_output_delay} {
  rename $command ${command}_unshifted
  interp alias {} $command {} shift_budget $command
}
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
foreach command {set_input_delay set_output_delay} {
  interp alias {} $command {}
  rename ${command}_unshifted $command
}
set_propagated_clock [all_clocks]

# WORST PATHS
set lines {}
foreach check [dict get $checks $corner] {
  foreach {name direction pattern} $interfaces {
    lassign [worst_path $direction $pattern $check] slack end
    lappend lines [list row $name $direction $check $slack [crpr_credit $end $check] {*}[path_ends $end]]
  }
}
write_text $work_dir/model_$corner.txt "[join $lines "\n"]\n"
puts [join $lines "\n"]
