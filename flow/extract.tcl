source [file join [file dirname [info script]] settings.tcl]

# The layout tool's own extraction read some clock nets with less coupling
# than the one that sign-off runs on the same DEF, which left hold at FF
# 3.5 ps above sign-off's figure. The stages that time extracted wires read
# this one instead.
read_liberty [lindex $slow_libs 0]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
source $platform_dir/setRC.tcl

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
