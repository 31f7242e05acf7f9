source [file join [file dirname [info script]] load.tcl]

set database $::env(CLOCK_DB)
set report $::env(CLOCK_REPORT)
if {![file exists $database]} {
  stop "no database $database"
}
read_db $database
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# PARASITICS
# A routed database reads the parasitics extracted from its DEF, a placed one
# is estimated.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef [file rootname $database].spef
  if {![file exists $spef]} {
    stop "no parasitics $spef for the routed database"
  }
  read_spef $spef
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

# CLOCK PINS
set macro_pins {}
set macro_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [get_pins -quiet "[$inst getName]/$macro_clock_pin"]
    if {$pin eq ""} {
      stop "macro [$inst getName] has no pin $macro_clock_pin"
    }
    lappend macro_pins $pin
    lappend macro_names [get_full_name [get_cells -of_objects $pin]]
  }
}
set flop_pins {}
foreach pin [get_pins -quiet [all_registers -edge_triggered -clock_pins]] {
  if {[get_full_name [get_cells -of_objects $pin]] ni $macro_names} {
    lappend flop_pins $pin
  }
}
if {![llength $flop_pins] || ![llength $macro_pins]} {
  stop "found [llength $flop_pins] register and [llength $macro_pins] macro clock pins"
}

# LATENCY AT THE SLOW CORNER
# The late arrival of the rising edge counts, derates included. Skew is the
# spread of these arrivals over every register and macro clock pin.
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    stop "no clock arrival at [get_full_name $pin] ($value)"
  }
  return $value
}

set groups [dict create registers $flop_pins macros $macro_pins]
set latest -inf
set earliest inf
set lines {}
dict for {group pins} $groups {
  set group_latest -inf
  set group_earliest inf
  set sum 0.0
  set times {}
  foreach pin $pins {
    set time [arrival $pin]
    lappend times $time
    set sum [expr {$sum + $time}]
    if {$time > $group_latest} {
      set group_latest $time
      set latest_pin($group) [get_full_name $pin]
    }
    if {$time < $group_earliest} {
      set group_earliest $time
      set earliest_pin($group) [get_full_name $pin]
    }
  }
  set latest [expr {max($latest, $group_latest)}]
  set earliest [expr {min($earliest, $group_earliest)}]
  set times [lsort -real $times]
  set last [expr {[llength $times] - 1}]
  lappend lines [format "%-10s %7d %9.1f %9.1f %9.1f %9.1f %9.1f   %s / %s" $group [llength $pins] $group_earliest \
    [lindex $times [expr {int(0.01 * $last)}]] [expr {$sum / [llength $pins]}] \
    [lindex $times [expr {int(0.99 * $last)}]] $group_latest $earliest_pin($group) $latest_pin($group)]
}

set skew [expr {$latest - $earliest}]
set verdict [expr {$latest <= $clock_insertion_limit && $skew <= $clock_skew_limit ? "PASS" : "FAIL"}]
set channel [open $report w]
puts $channel [format "%-10s %7s %9s %9s %9s %9s %9s   %s" group pins "min ps" "1% ps" "mean ps" "99% ps" "max ps" \
  "earliest / latest pin"]
puts $channel [join $lines "\n"]
puts $channel [format "insertion %.1f ps (limit %d), skew %.1f ps (limit %d), %s parasitics" $latest \
  $clock_insertion_limit $skew $clock_skew_limit [expr {$routed ? "extracted" : "estimated"}]]
puts $channel "$verdict: clock insertion and skew at the slow corner"
close $channel
puts [read_file $report]

if {$verdict ne "PASS"} {
  exit 1
}
