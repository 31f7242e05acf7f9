source [file join [file dirname [info script]] load.tcl]

read_verilog $::env(NETLIST)
link_design d2da

# OUTLINE
source $build_dir/floorplan_plan.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site $site_name

# TRACKS
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
# Seven M2 tracks in every 0.27 um row, placed to meet the cells' pins.
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080

# MACROS BY UNIT
# A macro belongs to the unit whose instance path holds it, e.g. g_channel[2].u_rx.u_bank1.u_macro.
proc macro_key {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  foreach {pattern unit} {
    {g_channel\\?\[([0-9]+)\\?\]\.u_tx\.} tx
    {g_channel\\?\[([0-9]+)\\?\]\.u_rx\.} rx
    {g_channel\\?\[([0-9]+)\\?\]\.u_tracker\.} tracker
    {g_port\\?\[([0-9]+)\\?\]\.u_xlate\.} xlate
  } {
    if {[regexp $pattern $name -> index]} {
      return "$unit $index $master"
    }
  }
  return ""
}

set block [ord::get_db_block]
set macros_by_key [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set key [macro_key $inst]
  if {$key eq "" || ![dict exists $macro_slots $key]} {
    stop "macro [$inst getName] ([[$inst getMaster] getName]) belongs to no slot of the floorplan"
  }
  dict lappend macros_by_key $key $inst
}

set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
dict for {key places} $macro_slots {
  if {![dict exists $macros_by_key $key]} {
    stop "no macro found for slot $key"
  }
  set insts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $macros_by_key $key]]
  if {[llength $insts] != [llength $places]} {
    stop "slot $key holds [llength $places] macros, the netlist has [llength $insts]"
  }
  foreach inst $insts place $places {
    lassign $place x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
    puts [format "macro %-48s %-16s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
  }
}

# LEGALITY
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lassign $rect x1 y1 x2 y2
  if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
    stop "macro [$inst getName] lies outside the core"
  }
  foreach other $boxes {
    lassign $other name ox1 oy1 ox2 oy2
    if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
      stop "macro [$inst getName] overlaps $name"
    }
  }
  lappend boxes [list [$inst getName] {*}$rect]
}

save_stage floorplan
