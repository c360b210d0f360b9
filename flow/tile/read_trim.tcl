# ----------------------------------------------------------------------
# read_trim.tcl
# Read window at the tile pins centred bit by bit
# ----------------------------------------------------------------------

source flow/common/tile_platform.tcl
source flow/common/fill.tcl
source flow/tile/read_ports.tcl
set_thread_count $thread_count

read_tile_ss $build_dir/clock_trim.odb

# The clock trim stage's parasitics are those of these wires. With the
# wires extracted in this session, the router later read 299,771
# markers at 20% of its first pass on untouched nets (run tile-route-18).
read_spef $report_dir/clock_trim.spef

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Slacks
# ----------------------------------------------------------------------

# Setup and hold of every read port of one partition, from one search of
# its strobe's path group each
proc partition_slacks {index} {
  set slacks [dict create]
  foreach {delay slot} {max 0 min 1} {
    foreach path [find_timing_paths -path_group pc${index}_rdqs -path_delay $delay \
                    -group_path_count 1000 -endpoint_path_count 1] {
      set port  [get_full_name [get_property $path endpoint]]
      set pair  [expr {[dict exists $slacks $port] ? [dict get $slacks $port] : {0 0}}]
      dict set slacks $port [lreplace $pair $slot $slot [get_property $path slack]]
    }
  }
  return $slacks
}

# ----------------------------------------------------------------------
# Buffer palette
# ----------------------------------------------------------------------

# Every read port and strobe leaves through a BUFx12f in SLVT. The
# partition's model arcs are derated whole at the tile, so each bit keeps
# only 0.6 to 2.1 ps of setup plus hold at SS, while its partition's bits
# arrive over 3.5 ps (run tile-route-18). A flavour step of the port
# buffer (3 to 5 ps) cannot place a bit inside so narrow a window, so
# each bit takes the size and flavour, and the strobe the one for all
# its partition, that leave the bit the most of setup and hold. The
# sizes are those that fit in the BUFx12f's footprint, 0.5 to 1.5 ps
# apart at SS.
set palette [port_palette]

# A bit that keeps this much at its present buffer is left alone, so that
# the fewest nets are routed again
set keep_margin 0.6

# A swap on a bit's buffer takes the timer about a second, so each
# palette entry's shift is measured on a few bits of the partition and
# taken for all of them
set samples 3

proc sample_shifts {ports} {
  set shifts [dict create]
  foreach master $::palette {
    set setup_sum 0.0
    set hold_sum  0.0
    foreach port $ports {
      lassign [swap_shift [port_driver $port] $master $port] setup hold
      set setup_sum [expr {$setup_sum + $setup}]
      set hold_sum  [expr {$hold_sum + $hold}]
    }
    dict set shifts $master [list [expr {$setup_sum / [llength $ports]}] [expr {$hold_sum / [llength $ports]}]]
  }
  return $shifts
}

# Best palette entry of one bit, given its slacks and the strobe's shift.
# The present buffer stays while it keeps the margin.
proc bit_choice {slacks strobe_shift bit_shift present} {
  lassign $slacks setup hold
  lassign $strobe_shift strobe_setup strobe_hold
  lassign [dict get $bit_shift $present] base_setup base_hold
  set best_master $present
  set best [expr {min($setup + $strobe_setup, $hold + $strobe_hold)}]
  if {$best >= $::keep_margin} {
    return [list $present $best]
  }
  dict for {master shift} $bit_shift {
    lassign $shift bit_setup bit_hold
    set worst [expr {min($setup + $strobe_setup + $bit_setup - $base_setup, \
                         $hold + $strobe_hold + $bit_hold - $base_hold)}]
    if {$worst > $best + 0.05} {
      set best        $worst
      set best_master $master
    }
  }
  return [list $best_master $best]
}

# ----------------------------------------------------------------------
# Choice and swaps
# ----------------------------------------------------------------------

# Bits that come out short of this after the first choice take their
# best entry again from their new slacks, and those still short of zero
# try every entry in the timer
set retry_margin 0.4
set rounds       3

proc apply_choice {choice} {
  dict for {port master} $choice {
    set buffer [port_driver $port]
    if {[[$buffer getMaster] getName] ne $master} {
      $buffer swapMaster [$::db findMaster $master]
    }
  }
}

# The strobe buffers share one master and load, so their shifts are
# measured on PC0 alone. Each costs a full update of the delays.
set strobe_sample [lindex [lsort [dict keys [partition_slacks 0]]] 0]
set strobe_shift  [dict create]
foreach master $palette {
  dict set strobe_shift $master [swap_shift [port_driver pc0_rdqs] $master $strobe_sample 1]
}

# Port buffers as the stage found them
set start_master [dict create]
foreach port [get_ports {pc*_rd_* pc*_rdqs}] {
  set name [get_full_name $port]
  if {![string match *_tsv_* $name]} {
    set buffer [port_driver $name]
    dict set start_master [$buffer getName] [[$buffer getMaster] getName]
  }
}

set strobes [dict create]
set rows    {}

for {set index 0} {$index < 8} {incr index} {
  set strobe [port_driver pc${index}_rdqs]
  set before [partition_slacks $index]
  set ports  [lsort [dict keys $before]]

  set step   [expr {[llength $ports] / $samples}]
  set sample {}
  for {set k 0} {$k < $samples} {incr k} {
    lappend sample [lindex $ports [expr {$k * $step}]]
  }
  set bit_shift [sample_shifts $sample]

  # Strobe first, each bit at its best entry under it
  set best_worst -1e9
  foreach strobe_master $palette {
    set choice [dict create]
    set worst  1e9
    set moved  0
    foreach port $ports {
      set present [[[port_driver $port] getMaster] getName]
      lassign [bit_choice [dict get $before $port] [dict get $strobe_shift $strobe_master] $bit_shift $present] \
        master expected
      dict set choice $port $master
      set worst [expr {min($worst, $expected)}]
      if {$master ne $present} {
        incr moved
      }
    }
    if {$worst > $best_worst + 0.05 || ($worst > $best_worst - 0.05 && $moved < $best_moved)} {
      set best_worst  $worst
      set best_moved  $moved
      set best_strobe $strobe_master
      set best_choice $choice
    }
  }
  $strobe swapMaster [$db findMaster $best_strobe]
  dict set strobes $index $best_strobe
  apply_choice $best_choice
  sta::delays_invalid

  # Short bits again from their own slacks
  set retried 0
  for {set round 0} {$round < $rounds} {incr round} {
    set after [partition_slacks $index]
    set choice [dict create]
    dict for {port slacks} $after {
      if {[worst_of [list $slacks]] < $retry_margin} {
        set present [[[port_driver $port] getMaster] getName]
        lassign [bit_choice $slacks {0 0} $bit_shift $present] master expected
        if {$master ne $present} {
          dict set choice $port $master
        }
      }
    }
    if {![dict size $choice]} {
      break
    }
    incr retried [dict size $choice]
    apply_choice $choice
  }

  # Bits still short of zero try every entry
  set after [partition_slacks $index]
  set tried 0
  dict for {port slacks} $after {
    set best [worst_of [list $slacks]]
    if {$best >= 0.0} {
      continue
    }
    incr tried
    set buffer      [port_driver $port]
    set best_master [[$buffer getMaster] getName]
    foreach master $palette {
      $buffer swapMaster [$db findMaster $master]
      set worst [worst_of [list [port_slacks $port]]]
      if {$worst > $best + 0.05} {
        set best        $worst
        set best_master $master
      }
    }
    $buffer swapMaster [$db findMaster $best_master]
  }
  set after [partition_slacks $index]

  set window 1e9
  foreach pair [dict values $before] {
    set window [expr {min($window, [lindex $pair 0] + [lindex $pair 1])}]
  }
  lappend rows [format "PC%d   %-22s %5d %5d %5d %8.2f %8.2f %8.2f %8.2f" $index $best_strobe $best_moved $retried $tried \
    $window [worst_of [dict values $before]] $best_worst [worst_of [dict values $after]]]
  puts [lindex $rows end]
}


# ----------------------------------------------------------------------
# Routing of the changed sizes
# ----------------------------------------------------------------------

# A smaller size stays at the same origin inside the old footprint, and
# its nets lose their wires and are routed again on their first guides.
# Every other net's guides are cleared, so that the router keeps its
# wires.
set rerouted [dict create]
set resized  0
dict for {name master} $start_master {
  set inst [$block findInst $name]
  regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} new_size
  regsub {_ASAP7_75t_[A-Z]+$} $master {} old_size
  if {$new_size eq $old_size} {
    continue
  }
  incr resized
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set rerouted [$net getName] $net
    }
  }
}
global_connect

foreach net [$block getNets] {
  if {![dict exists $rerouted [$net getName]]} {
    $net clearGuides
  }
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set_routing_layers -signal $min_signal_layer-M7 -clock $min_clock_layer-M7
set_thread_count $::env(TILE_ROUTE_THREADS)
detailed_route -output_drc $report_dir/read_trim_drc.rpt -verbose 1
set_thread_count $thread_count

set handle [open $report_dir/read_trim_drc.rpt r]
set markers [regexp -all -line {^violation type:} [read $handle]]
close $handle

fill_rows

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set handle [open $report_dir/read_trim.txt w]
puts $handle "Read window at the tile pins at SS, bit by bit in the timer on the wires before the stage (ps)"
puts $handle ""
puts $handle "Port buffers of another size: $resized, nets routed again: [dict size $rerouted], route violations: $markers"
puts $handle ""
puts $handle [format "%-5s %-22s %5s %5s %5s %8s %8s %8s %8s" Part "Strobe buffer" Moved Again Tried Window Before Expected After]
foreach row $rows {
  puts $handle $row
}
close $handle
puts [exec cat $report_dir/read_trim.txt]

if {$markers > 0} {
  error "read_trim: $markers routing violations on the nets routed again"
}

write_db $build_dir/read_trim.odb
