source [file join [file dirname [info script]] load.tcl]

set mode $::env(HANDOFF_MODE)
set out_dir $::env(HANDOFF_DIR)
set sdc_out $out_dir/d2da_$mode.sdc

read_db $build_dir/d2da_final.odb

# MODE CONSTRAINTS
# The port budgets are resolved after the clock tree, as in the final stage. The
# reader's messages go to a log of this mode, since both modes may run at once.
set ::clock_tree_built 1
set log $out_dir/sdc_read_$mode.log
log_begin $log
read_sdc $::env(MODE_SDC)
log_end
set dropped [lsearch -all -inline -regexp [split [read_file $log] "\n"] {not found|does nothing|matches nothing|no objects}]
if {[llength $dropped]} {
  stop "[llength $dropped] constraints of mode $mode match nothing, e.g. [lindex $dropped 0]"
}

# STANDALONE COPY
file delete -force $sdc_out
write_sdc -no_timestamp $sdc_out.new
set text [string map [list "\\\n" " "] [read_file $sdc_out.new]]

# The I/O die team reads this file without the sign-off helpers, so any
# sourced file, helper call or machine path left in it is a fault.
set faults {}
foreach {pattern what} {
  {(^|[\s;\[])source\s} "a source command"
  {at_mean_arrival} "at_mean_arrival"
  {(^|[\s\{\["'])(/|~/)[^\s/]} "an absolute path"
} {
  set hits [lsearch -all -inline -regexp [split $text "\n"] $pattern]
  if {[llength $hits]} {
    lappend faults "$what: [lindex $hits 0] ([llength $hits] in all)"
  }
}

# Lines that the modes need and the writer must not lose
set case_value [dict get {func 0 shift 1} $mode]
foreach {pattern what} [list \
  {set_driving_cell [^\n]*BUFx4_ASAP7_75t_R} "port driver" \
  {set_timing_derate [^\n]*-early} "early derate" \
  {set_timing_derate [^\n]*-late} "late derate" \
  "set_case_analysis $case_value \[^\n\]*scan_en" "scan_en held at $case_value" \
  {set_max_delay [^\n]*rst_n} "reset bound" \
  {set_false_path -hold [^\n]*rst_n} "reset hold exception" \
  {set_input_delay [^\n]*-clock} "input budget" \
  {set_output_delay [^\n]*-clock} "output budget" \
] {
  if {![regexp -- $pattern $text]} {
    lappend faults "no $what"
  }
}

if {[llength $faults]} {
  stop "written SDC of mode $mode ($sdc_out.new): [join $faults {; }]"
}
file rename -force $sdc_out.new $sdc_out
puts "mode $mode: [llength [split [string trim $text] "\n"]] lines written to $sdc_out"
