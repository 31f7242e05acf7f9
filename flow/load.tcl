source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}

proc stop {message} {
  puts "ERROR: $message"
  exit 1
}

# A constraint whose objects are not found is dropped with only a warning, so
# the reader's messages are kept and searched.
proc read_constraints {sdc} {
  global build_dir
  set log $build_dir/sdc_read.log
  log_begin $log
  read_sdc $sdc
  log_end
  set dropped [lsearch -all -inline -regexp [split [read_file $log] "\n"] {not found|does nothing|matches nothing|no objects}]
  if {[llength $dropped]} {
    stop "[llength $dropped] constraints in $sdc match nothing, e.g. [lindex $dropped 0]"
  }
}

# Unconstrained endpoints, unclocked registers, loops and lost generated clocks
# are faults. The endpoint list also holds pins that only a set_max_delay
# bounds, so an endpoint with a finite slack counts as constrained. Pins that
# match skip (such as scan inputs not yet stitched) are left out.
proc check_constraints {report {skip {}}} {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
  set faults {}
  set warning ""
  set items {}
  set lines [split [read_file $report] "\n"]
  lappend lines "Warning: end"
  foreach line $lines {
    if {[regexp {^Warning} $line]} {
      if {$warning ne "" && ([llength $items] || ![regexp {There (is|are) [0-9]+} $warning])} {
        lappend faults "$warning ([llength $items] left, e.g. [lindex $items 0])"
      }
      set warning $line
      set items {}
    } elseif {[regexp {^\s+(\S+)} $line -> item]} {
      if {$skip ne "" && [regexp $skip $item]} {
        continue
      }
      if {[regexp {unconstrained endpoint} $warning]} {
        set name [string map {[ \\[ ] \\]} $item]
        set object [expr {[string first / $item] >= 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
        if {$object ne "" && [get_property $object slack_max] ne "INF"} {
          continue
        }
      }
      lappend items $item
    }
  }
  if {[llength $faults]} {
    stop "constraint check: [join $faults {; }], listed in $report"
  }
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Cells made after the grid (taps, scan and repair buffers) need global_connect
# first; any supply pin still on no net is a fault.
proc check_supply_pins {} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        stop "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
    }
  }
}

proc report_timing_summary {name} {
  global build_dir
  report_checks -path_delay max -group_path_count 5 > $build_dir/${name}_paths.rpt
  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  set summary [format "%s: WNS %.1f ps, TNS %.1f ps at the slow corner" $name [expr {min($wns, 0) * 1e12}] [expr {$tns * 1e12}]]
  puts $summary
  set channel [open $build_dir/${name}_timing.txt w]
  puts $channel $summary
  close $channel
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
}
