set mode $::env(STA_MODE)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

proc stop {message} {
  puts "ERROR: $message"
  exit 1
}

# SLOW LIBRARIES
# The same set as the layout flow at SS, cells first because the first library
# sets ps and fF.
set libs {}
foreach vt {LVT SLVT RVT} {
  lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach size {128x64 64x256 64x28 256x34} {
  lappend libs $lib_dir/fakeram7_$size.lib
}

# DELIVERED VIEWS
# Read from the working folder alone, which is the hand-off folder.
set views [list d2da.v d2da.spef d2da_$mode.sdc]
foreach file [concat $libs $views] {
  if {![file isfile $file]} {
    stop "missing file $file"
  }
}

set log d2da_sta_$mode.log
log_begin $log
foreach lib $libs {
  read_liberty $lib
}
read_verilog d2da.v
link_design -no_black_boxes d2da
read_sdc d2da_$mode.sdc
read_spef d2da.spef
set_propagated_clock [all_clocks]
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
with_output_to_variable setup_report {report_worst_slack -max -digits 1}
with_output_to_variable hold_report {report_worst_slack -min -digits 1}
log_end
set channel [open $log a]
puts $channel "$annotation$setup_report$hold_report"
close $channel

# MESSAGES
# The kit's SIMPLE libraries time the SN output of FAx1 and HAxp5 from CON, which
# is another output. The reader drops those arcs with warning 1212, 10 in each
# library, and keeps the arcs from the inputs. Any other warning or error fails
# the step.
set text [read [set channel [open $log]]]
close $channel
set kit_warnings 0
foreach line [split $text "\n"] {
  if {[regexp {^Warning 1212: \S+/asap7sc7p5t_SIMPLE_[A-Z]+_SS_nldm_\d+\.lib\.gz line} $line]} {
    incr kit_warnings
  } elseif {[regexp {^(Warning|Error)} $line]} {
    stop "$line (in $log)"
  }
}

# PARASITICS
# A driver on no net or on a net without load (an unused adder carry or SRAM
# read bit) has no wire, so the SPEF holds no entry for it. Such drivers are
# counted, and an unannotated driver with any load fails the step.
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially unannotated drivers} $annotation \
        -> unannotated listing partial]} {
  stop "no parasitic annotation report"
}
set drivers [lsearch -all -inline -not [split [string trim $listing] "\n"] {}]
if {[llength $drivers] != $unannotated} {
  stop "$unannotated unannotated drivers reported, [llength $drivers] listed"
}
if {$partial != 0} {
  stop "$partial partially unannotated drivers after reading d2da.spef"
}
set dangling [dict create]
foreach name $drivers {
  set name [string trim $name]
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    # An input port that the logic never reads (AHB-Lite burst and protection)
    # drives no wire either.
    set port [get_ports -quiet $name]
    if {$port eq "" || [get_property $port direction] ne "input"} {
      stop "unannotated driver $name not found in the netlist"
    }
    set loads [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"]
    if {[llength $loads]} {
      stop "unannotated input port $name has [llength $loads] loads"
    }
    dict incr dangling "unread input port"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ni {"" NULL}} {
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net]]
    if {[llength $loads]} {
      stop "unannotated driver $name has [llength $loads] loads"
    }
  }
  dict incr dangling [regsub {\[\d+\]$} [get_property $pin lib_pin_name] {}]
}

# SLACK AT SS
proc slack {report} {
  if {![regexp {worst slack (?:max |min )?(-?[0-9.]+)} $report -> value] || ![string is double -strict $value]} {
    stop "no worst slack in '[string trim $report]'"
  }
  return $value
}
set setup [slack $setup_report]
set hold [slack $hold_report]
set lines [list [format "%s: worst setup slack %.1f ps, worst hold slack %.1f ps at SS (%s)" \
  $mode $setup $hold [join $views ", "]]]
set kinds {}
dict for {pin count} $dangling {
  lappend kinds "$count $pin"
}
lappend lines "$mode: [llength $drivers] drivers without load and without parasitics ([join $kinds {, }]),\
  $partial partially annotated, $kit_warnings library warnings 1212"
set channel [open d2da_sta_$mode.txt w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
