# ----------------------------------------------------------------------
# scan_swap.tcl
# Swap every flop for its scan twin
# ----------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SDFH has the pins of DFFHQN plus SE and SI, so each flop is made anew
# under its own name. Chains are stitched after global placement. Until
# then SI takes the flop's own QN, which holds every SI at a legal level
# without tie cells.
set swapped {}
set refused {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$inst getName]
  if {[regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    dict incr swapped [$scan_master getName]
  } elseif {[regexp {^SDFH} [$master getName]]} {
    dict incr swapped [$master getName]
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
    lappend refused "$name ([$master getName])"
  }
}

global_connect

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set handle [open $scan_report w]
puts $handle [format "%-28s %8s" Cell Count]
set total 0
dict for {cell count} $swapped {
  puts $handle [format "%-28s %8d" $cell $count]
  incr total $count
}
puts $handle [format "%-28s %8d" "Scan flops" $total]
puts $handle [format "%-28s %8d" "Flops left without scan" [llength $refused]]
foreach entry $refused {
  puts $handle "  $entry"
}
close $handle

if {[llength $refused]} {
  error "[llength $refused] flops have no scan twin, for example [lindex $refused 0]"
}
