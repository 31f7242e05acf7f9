source [file join [file dirname [info script]] corners.tcl]

set out_dir $::env(HANDOFF_DIR)
set work_dir $out_dir/farthest
file mkdir $work_dir

read_db $build_dir/d2da_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/d2da_final.spef
}

set block [ord::get_db_block]
set microns [expr {double([$block getDefUnits])}]
set channels {0 1 2 3}
set ports {0 1 2 3}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc cell {name} {
  set found [get_cells -quiet $name]
  if {[llength $found] != 1} {
    stop "$name matches [llength $found] instances"
  }
  return $found
}

proc cells {pattern} {
  set found [get_cells -quiet $pattern]
  if {![llength $found]} {
    stop "$pattern matches no instance"
  }
  return $found
}

proc centre {inst} {
  global microns
  set box [[sta::sta_to_db_inst $inst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]
}

proc pin_location {pin} {
  global microns
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} {
    stop "[get_full_name $pin] has no placed shape"
  }
  list [expr {$x / $microns}] [expr {$y / $microns}]
}

# Centroid of the top pins whose names match.
proc pin_centroid {pattern} {
  global block microns
  set count 0
  set x 0.0
  set y 0.0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {!$count} {
    stop "no top pin matches $pattern"
  }
  list [expr {$x / $count / $microns}] [expr {$y / $count / $microns}]
}

proc worst_end {from to} {
  set ends [find_timing_paths -from $from -to $to -path_delay max -scenes ss -group_path_count 1 -sort_by_slack]
  if {![llength $ends] || [[lindex $ends 0] is_unconstrained]} {
    stop "no timed path from [get_full_name [lindex $from 0]] to [get_full_name [lindex $to 0]] and the like"
  }
  return [lindex $ends 0]
}

proc slack_ps {end} {
  expr {[$end slack] * 1e12}
}

# MACRO DISTANCES
# Measured from the macro's centre to the centroid of the channel's transmit
# pins (replay macros) or receive pins (receive banks).
set macro_rows {}
foreach c $channels {
  set tx_centroid [pin_centroid phy_tx${c}_*]
  set rx_centroid [pin_centroid phy_rx${c}_*]
  foreach {kind name centroid} [list \
      replay "g_channel\[$c\].u_tx.u_replay_payload.u_macro" $tx_centroid \
      replay "g_channel\[$c\].u_tx.u_replay_header.u_macro" $tx_centroid \
      bank "g_channel\[$c\].u_rx.g_bank\[0\].u_bank.u_macro" $rx_centroid \
      bank "g_channel\[$c\].u_rx.g_bank\[1\].u_bank.u_macro" $rx_centroid] {
    set inst [cell $name]
    set location [centre $inst]
    lappend macro_rows [list $c $kind $name [get_property $inst ref_name] $location $centroid \
      [manhattan $location $centroid]]
  }
}

set farthest [dict create]
foreach row $macro_rows {
  lassign $row c kind name - - - distance
  if {![dict exists $farthest $kind] || $distance > [lindex [dict get $farthest $kind] 1]} {
    dict set farthest $kind [list $row $distance]
  }
}

# REPLAY READ PATHS
# Every replay macro to the output registers of its own channel, at SS.
set replay_slacks [dict create]
foreach row $macro_rows {
  lassign $row c kind name
  if {$kind eq "replay"} {
    set end [worst_end [cell $name] [cells "g_channel\[$c\].u_tx.phy_tx_data\[*"]]
    dict set replay_slacks $name [list [slack_ps $end] [get_full_name [get_property $end endpoint]]]
  }
}

set lines [list "Macro distances" "" \
  "Manhattan distance from the macro centre to the centroid of its channel's PHY pins: transmit pins" \
  "(phy_tx<c>_*) for the replay macros, receive pins (phy_rx<c>_*) for the receive banks. Coordinates in um." ""]
set format "%-7s %-6s %-46s %-15s %-18s %-18s %9s %12s"
lappend lines [format $format Channel Role Instance Master "Macro centre" "PHY pin centroid" "Distance" "SS setup (ps)"]
foreach row $macro_rows {
  lassign $row c kind name master location centroid distance
  set slack ""
  if {[dict exists $replay_slacks $name]} {
    set slack [format %.2f [lindex [dict get $replay_slacks $name] 0]]
  }
  lappend lines [format $format $c $kind $name $master [format "%.2f, %.2f" {*}$location] \
    [format "%.2f, %.2f" {*}$centroid] [format %.2f $distance] $slack]
}
lassign [lindex [dict get $farthest replay] 0] - - replay_name
lassign [lindex [dict get $farthest bank] 0] - - bank_name
lappend lines "" [format "Farthest replay macro: %s, %.2f um." $replay_name [lindex [dict get $farthest replay] 1]] \
  [format "Farthest receive bank: %s, %.2f um." $bank_name [lindex [dict get $farthest bank] 1]] \
  "The SS setup column is the worst slack from each replay macro to its own channel's phy_tx_data registers."

# PORT TO CHANNEL CHAINS
# No single timing path joins an AXI input register to a PHY output register,
# since the request passes the window match, the translation and the crossbar
# on the way. Each stage below is cut to the registers that the port's input
# registers reach through the netlist (data pins only, so scan links don't
# count). The chain is then followed backwards from the worst SS setup path
# into the channel's output registers, one hop a stage.
proc stages {p c} {
  list \
    [list "u_port$p.aw_main\[*" "u_port$p.aw_skid\[*" "u_port$p.ar_main\[*" "u_port$p.ar_skid\[*" \
      "u_port$p.w_main\[*" "u_port$p.w_skid\[*"] \
    [list "g_port\[$p\].u_match.compare_item\[*"] \
    [list "g_port\[$p\].u_match.matched\[*"] \
    [list "g_port\[$p\].u_xlate.lookup\[*"] \
    [list "g_port\[$p\].u_xlate.translated\[*"] \
    [list "u_req_xbar.head\[$p\]\[*"] \
    [list "u_req_xbar.flit\[*"] \
    [list "g_channel\[$c\].u_tx.phy_tx_data\[*"]
}

proc stage_cells {patterns} {
  set found {}
  foreach pattern $patterns {
    lappend found {*}[cells $pattern]
  }
  return $found
}

# Ids of the registers whose D pin the given registers reach through logic.
proc register_fanout {registers} {
  set queue {}
  foreach register $registers {
    foreach iterm [[sta::sta_to_db_inst $register] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  set seen [dict create]
  set found [dict create]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set net [lindex $queue $index]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        if {[[$load getMTerm] getName] eq "D"} {
          dict set found [$inst getId] 1
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# Placed length of the path's nets, driver pin to load pin, in um.
proc path_length {end} {
  set start_pin [get_full_name [get_property $end startpoint]]
  set length 0.0
  set previous {}
  foreach pin [[$end path] pins] {
    set location [pin_location $pin]
    set inst [get_full_name [$pin instance]]
    if {[llength $previous] && [lindex $previous 0] ne $inst} {
      set length [expr {$length + [manhattan [lindex $previous 1] $location]}]
    }
    set previous [list $inst $location]
    if {[get_full_name $pin] eq $start_pin} {
      return $length
    }
  }
  stop "the path to [get_full_name [get_property $end endpoint]] never reaches its startpoint"
}

set pair_rows {}
foreach p $ports {
  foreach c $channels {
    set reached [list [stage_cells [lindex [stages $p $c] 0]]]
    foreach patterns [lrange [stages $p $c] 1 end] {
      set fanout [register_fanout [lindex $reached end]]
      set kept {}
      foreach register [stage_cells $patterns] {
        if {[dict exists $fanout [[sta::sta_to_db_inst $register] getId]]} {
          lappend kept $register
        }
      }
      if {![llength $kept]} {
        stop "AXI port $p reaches no register of $patterns"
      }
      lappend reached $kept
    }

    set hops {}
    set targets [lindex $reached end]
    for {set index [expr {[llength $reached] - 2}]} {$index >= 0} {incr index -1} {
      set end [worst_end [lindex $reached $index] $targets]
      set start [[get_property $end startpoint] instance]
      set hops [linsert $hops 0 [list [get_full_name $start] [get_full_name [[get_property $end endpoint] instance]] \
        [slack_ps $end] [path_length $end]]]
      set targets $start
    }

    set length 0.0
    set worst {}
    foreach hop $hops {
      set length [expr {$length + [lindex $hop 3]}]
      if {![llength $worst] || [lindex $hop 2] < $worst} {
        set worst [lindex $hop 2]
      }
    }
    set first [lindex $hops 0 0]
    set last [lindex $hops end 1]
    lappend pair_rows [list $p $c $first $last $length [manhattan [centre [cell $first]] [centre [cell $last]]] \
      $worst $hops]
  }
}

set longest [lindex [lsort -real -decreasing -index 4 $pair_rows] 0]
lappend lines "" "Port to channel chains" "" \
  "Each chain runs through seven register-to-register hops: AXI input register, compare_item, matched, lookup," \
  "translated, crossbar head, crossbar flit, PHY output register. Length is the placed Manhattan length of the" \
  "nets along the worst SS setup path of each hop, summed. Direct is the distance between the two end registers." ""
set format "%-4s %-7s %-42s %-46s %11s %11s %14s"
lappend lines [format $format Port Channel "AXI input register" "PHY output register" "Length (um)" "Direct (um)" \
  "Worst hop (ps)"]
foreach row $pair_rows {
  lassign $row p c first last length direct worst
  lappend lines [format $format $p $c $first $last [format %.2f $length] [format %.2f $direct] [format %.2f $worst]]
}
lassign $longest p c - - length
lappend lines "" [format "Longest pair: AXI port %d to PHY channel %d, %.2f um along the chain." $p $c $length] \
  "" "Hops of the longest pair" ""
foreach hop [lindex $longest 7] {
  lassign $hop start end slack length
  lappend lines [format "%-46s -> %-46s %8.2f ps %8.2f um" $start $end $slack $length]
}

# FARTHEST REPLAY MACRO TO ITS PHY REGISTERS
regexp {^g_channel\[([0-9])\]} $replay_name -> replay_channel
set replay_registers [cells "g_channel\[$replay_channel\].u_tx.phy_tx_data\[*"]
set end [worst_end [cell $replay_name] $replay_registers]
report_checks -from [cell $replay_name] -to $replay_registers -path_delay max -scenes ss -format full_clock_expanded \
  -fields {cap slew input_pin} -digits 2 > $work_dir/replay_path.rpt
set channel [open $work_dir/replay_path.rpt]
set path_report [read $channel]
close $channel
if {![string match "*slack*" $path_report]} {
  stop "empty path report from $replay_name"
}
lappend lines "" "Replay read path of the farthest replay macro" "" \
  [format "SS setup slack from %s to %s: %.2f ps." $replay_name [get_full_name [get_property $end endpoint]] \
    [slack_ps $end]] "" [string trimright $path_report]

write_text $out_dir/d2da_farthest.txt "[join $lines "\n"]\n"
puts [join $lines "\n"]
