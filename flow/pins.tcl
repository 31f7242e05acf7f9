source [file join [file dirname [info script]] load.tcl]

read_db $build_dir/floorplan.odb
source $build_dir/pins_plan.tcl

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    stop "port [$bterm getName] has no place"
  }
}

save_stage pins
