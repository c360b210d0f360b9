# ----------------------------------------------------------------------
# scan.tcl
# Swap the tile's own flops for their scan twins
# ----------------------------------------------------------------------

source flow/common/tile_platform.tcl
set_thread_count $thread_count

read_db $build_dir/pdn.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------

# As in the partition, each DFFHQN is made anew as the SDFH of the same
# drive under its own name. Chains 16 to 23 are stitched after global
# placement. Until then SI takes the flop's own QN, which holds it at a
# legal level without tie cells.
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

set handle [open $report_dir/scan.txt w]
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

write_db $build_dir/scan.odb
