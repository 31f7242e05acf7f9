# SCAN STITCHING BY LOCATION
# Sourced by place.tcl once the cells stand where global placement put them.

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_buffer_or_inverter {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# First stages of synchronizers: flops whose D is reached from an asynchronous
# input through buffers and inverters only.
proc synchronizer_first_stages {block ports} {
  set first {}
  set nets {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      stop "no port $port"
    }
    lappend nets [$bterm getNet]
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer_or_inverter $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "D"} {
        dict set first [$inst getName] 1
      }
    }
  }
  return $first
}

# Takes the constant off a scan output: its tie cell, and the buffers between,
# unless they drive other loads too.
proc remove_constant_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^TIE} $master]} {
      odb::dbInst_destroy $inst
    } elseif {[is_buffer_or_inverter $inst]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {[$input getITermCount] == 1 && [$input getBTermCount] == 0} {
        remove_constant_driver $input
        odb::dbNet_destroy $input
      }
    } else {
      stop "[$net getName] is driven by [$inst getName] ($master), not by a constant"
    }
  }
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

set block [ord::get_db_block]
set db [ord::get_db]

# CHAIN MEMBERS
set flops {}
foreach inst [$block getInsts] {
  if {[regexp $scan_flop_pattern [[$inst getMaster] getName]]} {
    lassign [inst_centre $inst] x y
    lappend flops [list $inst $x $y]
  }
}
set first_stages [synchronizer_first_stages $block $async_inputs]
puts "scan stitch: [llength $flops] flops, [dict size $first_stages] synchronizer first stages"
if {[llength $flops] < $scan_chains} {
  stop "too few scan flops for $scan_chains chains"
}

# BANDS SOUTH TO NORTH, ONE CHAIN EACH
# Chain i runs west along the lower half of band i and back east along the
# upper half, so both its ends are near its own ports on the east edge.
set flops [lsort -real -index 2 $flops]
set total [llength $flops]
set chains {}
for {set i 0} {$i < $scan_chains} {incr i} {
  set first [expr {$i * $total / $scan_chains}]
  set last [expr {($i + 1) * $total / $scan_chains - 1}]
  set band [lrange $flops $first $last]
  set half [expr {[llength $band] / 2}]
  set outward [lsort -real -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set inward [lsort -real -increasing -index 1 [lrange $band $half end]]
  set order {}
  foreach entry [concat $outward $inward] {
    lappend order [lindex $entry 0]
  }
  # A chain must not end on a synchronizer's first stage.
  set end [lindex $order end]
  if {[dict exists $first_stages [$end getName]]} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }
  if {[dict exists $first_stages [[lindex $order end] getName]]} {
    stop "chain $i ends on a synchronizer's first stage"
  }
  lappend chains $order
}

# CONNECTIONS
set out_master [$db findMaster $scan_out_buffer]
set index 0
foreach order $chains {
  set in_bterm [$block findBTerm "scan_in\[$index\]"]
  set out_bterm [$block findBTerm "scan_out\[$index\]"]
  if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
    stop "no scan ports for chain $index"
  }
  set previous [$in_bterm getNet]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [output_net $block $flop QN]
  }

  set out_net [$out_bterm getNet]
  remove_constant_driver $out_net
  lassign [inst_centre [lindex $order end]] x y
  set buffer [odb::dbInst_create $block $out_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "scan chain %2d: %5d flops" $index [llength $order]]
  incr index
}

# SCAN ENABLE TREE
# Loads are split along the longer side into as few groups as one buffer each
# can drive; the buffers are then grouped the same way, up to the port.
proc split_group {points groups} {
  if {$groups <= 1} {
    return [list $points]
  }
  set xs [lmap p $points {lindex $p 1}]
  set ys [lmap p $points {lindex $p 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set low_groups [expr {$groups / 2}]
  set cut [expr {[llength $sorted] * $low_groups / $groups}]
  concat [split_group [lrange $sorted 0 [expr {$cut - 1}]] $low_groups] \
    [split_group [lrange $sorted $cut end] [expr {$groups - $low_groups}]]
}

set scan_enable [$block findNet $scan_enable_port]
set loads {}
foreach iterm [$scan_enable getITerms] {
  lassign [inst_centre [$iterm getInst]] x y
  lappend loads [list $iterm $x $y]
}
set level 0
set fanout $scan_enable_fanout
while {[llength $loads] > $fanout} {
  set master [$db findMaster [expr {$level == 0 ? $scan_enable_leaf : $scan_enable_trunk}]]
  set drivers {}
  set count 0
  set groups [expr {([llength $loads] + $fanout - 1) / $fanout}]
  foreach group [split_group $loads $groups] {
    set name "scan_enable_${level}_$count"
    set net [odb::dbNet_create $block $name]
    set buffer [odb::dbInst_create $block $master "${name}_buffer"]
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load iterm x y
      $iterm disconnect
      $iterm connect $net
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {int($sum_x / [llength $group])}]
    set y [expr {int($sum_y / [llength $group])}]
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $scan_enable
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend drivers [list [$buffer findITerm A] $x $y]
    incr count
  }
  puts "scan enable tree: level $level, $count buffers"
  set loads $drivers
  set fanout $scan_enable_trunk_fanout
  incr level
}
