# ----------------------------------------------------------------------
# read_trim.tcl
# Read window at the tile pins centred by port buffer flavours
# ----------------------------------------------------------------------

source flow/common/tile_platform.tcl
source flow/common/extract.tcl
source flow/tile/read_ports.tcl
set_thread_count $thread_count

set sdc    $::env(TILE_SDC)
set corner SS

suppress_message STA 1212
foreach lib [corner_libs $corner $vt_list] {
  read_liberty $lib
}
read_liberty $log_ram_lib
read_liberty [pchan_lib $corner]
read_db $build_dir/clock_trim.odb

set ::clock_tree_built 1
read_sdc $sdc
source $kit_dir/setRC.tcl
extract_for_timing $report_dir/read_trim.spef

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Flavour names
# ----------------------------------------------------------------------

proc flavour_master {master flavour} {
  if {![regexp {^(.*_ASAP7_75t_)[A-Z]+$} $master -> stem]} {
    error "$master is not a kit cell"
  }
  return ${stem}$flavour
}

# ----------------------------------------------------------------------
# Flavours
# ----------------------------------------------------------------------

# Every read port leaves through a BUFx12f in SLVT. The partition's model
# arcs are derated whole at the tile, so the window there keeps about
# 4 ps of setup plus hold for each bit at SS, but the latest bits miss
# setup and the earliest have the least hold (tile-route-9). A bit's
# buffer flavour moves that bit alone, and the strobe's moves every bit
# of its partition the other way. The strobe takes the flavour, and each
# bit the flavour under it, that give the partition's ports the largest
# worst slack. Flavours share the footprint and pins, so the routed wires
# stay.
#
# A swap on a bit's buffer takes the timer about two seconds, so each
# flavour's shift is measured on a few bits of the partition and taken
# for all of them. The timer does not follow a swap on the strobe, which
# is a clock, until its delays are invalidated.
set flavours {SL L R}
set samples  4
set swapped  [dict create]
set rows     {}

proc shift_of {inst base flavour ports {clock 0}} {
  set setup_sum 0.0
  set hold_sum  0.0
  foreach port $ports {
    lassign [swap_shift $inst [flavour_master $base $flavour] $port $clock] setup hold
    set setup_sum [expr {$setup_sum + $setup}]
    set hold_sum  [expr {$hold_sum + $hold}]
  }
  return [list [expr {$setup_sum / [llength $ports]}] [expr {$hold_sum / [llength $ports]}]]
}

for {set index 0} {$index < 8} {incr index} {
  set strobe      [port_driver pc${index}_rdqs]
  set strobe_base [[$strobe getMaster] getName]
  set ports       [lsort [lmap port [get_ports pc${index}_rd_*] {get_full_name $port}]]
  set before      [dict create]
  foreach port $ports {
    dict set before $port [port_slacks $port]
  }

  # Shifts of each flavour, bits on samples across the partition
  set step       [expr {[llength $ports] / $samples}]
  set sample {}
  for {set k 0} {$k < $samples} {incr k} {
    lappend sample [lindex $ports [expr {$k * $step}]]
  }
  set bit_shift    [dict create]
  set strobe_shift [dict create]
  foreach flavour $flavours {
    set bit_sum_setup 0.0
    set bit_sum_hold  0.0
    foreach port $sample {
      set buffer [port_driver $port]
      lassign [shift_of $buffer [[$buffer getMaster] getName] $flavour [list $port]] setup hold
      set bit_sum_setup [expr {$bit_sum_setup + $setup}]
      set bit_sum_hold  [expr {$bit_sum_hold + $hold}]
    }
    dict set bit_shift $flavour [list [expr {$bit_sum_setup / $samples}] [expr {$bit_sum_hold / $samples}]]
    dict set strobe_shift $flavour [shift_of $strobe $strobe_base $flavour [lrange $sample 0 0] 1]
  }

  # Best strobe flavour, each bit at its best flavour under it
  set best_worst -1e9
  foreach strobe_flavour $flavours {
    lassign [dict get $strobe_shift $strobe_flavour] strobe_setup strobe_hold
    set choice [dict create]
    set worst  1e9
    foreach port $ports {
      lassign [dict get $before $port] setup hold
      set bit_best -1e9
      foreach flavour $flavours {
        lassign [dict get $bit_shift $flavour] bit_setup bit_hold
        set bit_worst [expr {min($setup + $strobe_setup + $bit_setup, $hold + $strobe_hold + $bit_hold)}]
        if {$bit_worst > $bit_best + 0.05} {
          set bit_best $bit_worst
          dict set choice $port $flavour
        }
      }
      set worst [expr {min($worst, $bit_best)}]
    }
    if {$worst > $best_worst + 0.05} {
      set best_worst  $worst
      set best_strobe $strobe_flavour
      set best_choice $choice
    }
  }

  # Apply and measure again
  set master [flavour_master $strobe_base $best_strobe]
  $strobe swapMaster [$db findMaster $master]
  if {$master ne $strobe_base} {
    dict set swapped [$strobe getName] $master
  }
  set changed 0
  dict for {port flavour} $best_choice {
    set buffer [port_driver $port]
    set base   [[$buffer getMaster] getName]
    set master [flavour_master $base $flavour]
    if {$master ne $base} {
      $buffer swapMaster [$db findMaster $master]
      dict set swapped [$buffer getName] $master
      incr changed
    }
  }
  sta::delays_invalid
  set after [lmap port $ports {port_slacks $port}]
  lappend rows [format "PC%d   %-26s %6d %9.1f %9.1f %9.1f" $index [[$strobe getMaster] getName] $changed \
    [worst_of [dict values $before]] $best_worst [worst_of $after]]
  puts [lindex $rows end]
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set handle [open $report_dir/read_trim.txt w]
puts $handle "Read window at the tile pins at $corner, extracted, worst of setup and hold (ps)"
puts $handle ""
puts $handle "Port buffers given another flavour: [dict size $swapped]"
puts $handle ""
puts $handle [format "%-5s %-26s %6s %9s %9s %9s" Part "Strobe buffer" Bits Before Expected After]
foreach row $rows {
  puts $handle $row
}
close $handle
puts [exec cat $report_dir/read_trim.txt]

# Extraction reorders the routed wires of this session's database (run
# route-4), so the swaps go onto a fresh copy of the trimmed database
set clean [odb::dbDatabase_create]
odb::read_db $clean $build_dir/clock_trim.odb
set clean_block [[$clean getChip] getBlock]
dict for {name master} $swapped {
  set inst [$clean_block findInst $name]
  if {$inst eq "NULL"} {
    error "$name is not in the trimmed database"
  }
  $inst swapMaster [$clean findMaster $master]
}
odb::write_db $clean $build_dir/read_trim.odb
