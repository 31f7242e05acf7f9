source [file join [file dirname [info script]] load.tcl]

read_db $build_dir/scan_swap.odb

# TAPS
# Rows are cut at the macro halos, and the tap cell serves as the row end cap too.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# SUPPLY NETS
add_global_connection -net $supply_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $supply_net -ground $ground_net

proc strap {grid layer settings} {
  add_pdn_stripe -grid $grid -layer $layer -width [dict get $settings width] \
    -spacing [dict get $settings spacing] -pitch [dict get $settings pitch] -offset [dict get $settings offset]
}

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
strap core M5 $m5_strap
strap core M6 $m6_strap
strap core M7 $m7_strap
strap core M8 $m8_strap
strap core M9 $m9_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Wider cut pitches than pdngen's own, which break the V6 and V8 spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The macros' supply pins are M4 bars across their whole width. The core's M5
# straps run over them at a pitch under the 8.9 um width of the tracker, so
# every macro meets both nets.
define_pdn_grid -name macros -macro -cells {fakeram7_.*} -voltage_domains CORE -halo [list $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# SUPPLY CHECKS
check_supply_pins
foreach net [list $supply_net $ground_net] {
  check_power_grid -net $net -floorplanning -error_file $build_dir/power_grid_$net.rpt
}

save_stage power_grid
