source [file join [file dirname [info script]] load.tcl]

read_db $build_dir/pins.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
  stop "no net $scan_enable_port"
}

# SWAP EVERY FLOP
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $name -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    # The twin has two more pins, so odb refuses swapMaster: the flop is made
    # anew under the same name, which equivalence checking matches on.
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} {
    stop "[$inst getName] is a $name, which has no scan twin here"
  }
}
puts "scan swap: $swapped flops now scan flops"
if {$swapped == 0} {
  stop "no flop was swapped"
}

# CLOCK GATE TEST ENABLES
# Synthesis ties the SE pin of every clock gate that it infers low. Each one moves to
# scan_en, so that the flops behind a closed gate still shift.
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] eq $scan_enable} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr opened
}
puts "scan swap: $opened clock gates moved to $scan_enable_port"

# TIE CELLS LEFT WITHOUT A LOAD
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set output [lindex [$inst getITerms] 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

save_stage scan_swap
