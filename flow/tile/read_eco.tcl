# ----------------------------------------------------------------------
# read_eco.tcl
# Read window at the tile pins: last bits moved on their own wires
# ----------------------------------------------------------------------

# The read trim stage chooses each bit's port buffer on the clock trim
# stage's wires and routes the resized buffers' nets again. A bit's new
# wires move it by up to about 1 ps against what the timer read on the
# old ones (run tile-route-20), and each bit keeps only 0.6 to 2.1 ps of
# setup plus hold at SS. This stage extracts the routed wires and gives
# each bit still short of the aim the palette entry that leaves it the
# most, among those that keep its wires: the new cell's metal around
# every via that lands on it must be the old cell's, so no net is routed
# again and the timer's reading is that of the final wires.

source flow/common/tile_platform.tcl
source flow/common/extract.tcl
source flow/tile/read_ports.tcl
set_thread_count $thread_count

# No net is routed in this stage, so the wires are extracted here
read_tile_ss $build_dir/read_trim.odb
extract_for_timing $report_dir/read_eco.spef

set db    [ord::get_db]
set block [ord::get_db_block]

# Bits short of this (ps) try the palette, and an entry is taken when it
# leaves the bit at least 0.05 ps more
set aim 0.3

set palette [port_palette]

# ----------------------------------------------------------------------
# Bits short of the aim
# ----------------------------------------------------------------------

# Read ports of one partition whose setup or hold is short of the aim,
# from its strobe's path group
proc short_ports {index} {
  set ports {}
  foreach delay {max min} {
    foreach path [find_timing_paths -path_group pc${index}_rdqs -path_delay $delay \
                    -group_path_count 1000 -endpoint_path_count 1 -slack_max $::aim] {
      lappend ports [get_full_name [get_property $path endpoint]]
    }
  }
  return [lsort -unique $ports]
}

# ----------------------------------------------------------------------
# Metal of a cell around the vias that land on it
# ----------------------------------------------------------------------

# M1 shapes of a master in its own frame, each with its pin's name or
# OBS
proc master_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M1"} {
          lappend shapes [list [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M1"} {
      lappend shapes [list OBS [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

# The same shapes placed at an instance's origin, in rows of orientation
# R0 or MX (the rows' N and FS)
proc placed_shapes {inst master} {
  set x0 [[$inst getBBox] xMin]
  set y0 [[$inst getBBox] yMin]
  set height [$master getHeight]
  set placed {}
  foreach shape [master_shapes $master] {
    lassign $shape name xl yl xh yh
    switch [$inst getOrient] {
      R0 { lappend placed [list $name [expr {$x0 + $xl}] [expr {$y0 + $yl}] [expr {$x0 + $xh}] [expr {$y0 + $yh}]] }
      MX { lappend placed [list $name [expr {$x0 + $xl}] [expr {$y0 + $height - $yh}] [expr {$x0 + $xh}] [expr {$y0 + $height - $yl}]] }
      default { error "read_eco: [$inst getName] in orientation [$inst getOrient]" }
    }
  }
  return $placed
}

# M1 boxes of the vias and M1 wires of an instance's signal nets that
# reach into a box
proc landings {inst xl yl xh yh} {
  set boxes {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
      continue
    }
    set itr   [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $itr begin [$net getWire]
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $shape]} {
        set item [$shape cget -shape]
        set parts {}
        if {[$item isVia]} {
          set via [$item getTechVia]
          if {$via eq "NULL"} {
            error "read_eco: a via of [$net getName] is not a technology via"
          }
          lassign [$item getViaXY] vx vy
          foreach part [$via getBoxes] {
            if {[[$part getTechLayer] getName] eq "M1"} {
              lappend parts [list [expr {$vx + [$part xMin]}] [expr {$vy + [$part yMin]}] \
                                  [expr {$vx + [$part xMax]}] [expr {$vy + [$part yMax]}]]
            }
          }
        } elseif {[[$item getTechLayer] getName] eq "M1"} {
          lappend parts [list [$item xMin] [$item yMin] [$item xMax] [$item yMax]]
        }
        foreach box $parts {
          lassign $box bxl byl bxh byh
          if {$bxh > $xl && $bxl < $xh && $byh > $yl && $byl < $yh} {
            lappend boxes $box
          }
        }
      }
    }
  }
  return $boxes
}

# Shapes clipped to a window, sorted
proc clipped {shapes xl yl xh yh} {
  set kept {}
  foreach shape $shapes {
    lassign $shape name sxl syl sxh syh
    set cxl [expr {max($sxl, $xl)}]
    set cyl [expr {max($syl, $yl)}]
    set cxh [expr {min($sxh, $xh)}]
    set cyh [expr {min($syh, $yh)}]
    if {$cxl < $cxh && $cyl < $cyh} {
      lappend kept [list $name $cxl $cyl $cxh $cyh]
    }
  }
  return [lsort $kept]
}

# Non-fill cells of each short bit's row, from its buffer's origin to the
# widest entry and M1's halo on both sides, found in one pass
set widest 0
foreach name $palette {
  set widest [expr {max($widest, [[$db findMaster $name] getWidth])}]
}
set halo 36
proc row_neighbours {buffers} {
  set rows [dict create]
  foreach buffer $buffers {
    set bbox [$buffer getBBox]
    dict lappend rows [$bbox yMin] [list $buffer [expr {[$bbox xMin] - $::halo}] \
                                      [expr {[$bbox xMin] + $::widest + $::halo}]]
  }
  set neighbours [dict create]
  foreach buffer $buffers {
    dict set neighbours [$buffer getName] {}
  }
  foreach inst [$::block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      continue
    }
    set bbox [$inst getBBox]
    if {![dict exists $rows [$bbox yMin]]} {
      continue
    }
    foreach region [dict get $rows [$bbox yMin]] {
      lassign $region buffer xl xh
      if {$inst ne $buffer && [$bbox xMax] > $xl && [$bbox xMin] < $xh} {
        dict lappend neighbours [$buffer getName] $inst
      }
    }
  }
  return $neighbours
}

# Shapes of one pin, or of every other pin and the obstructions
proc of_pin {shapes pin {other 0}} {
  set kept {}
  foreach shape $shapes {
    if {([lindex $shape 0] eq $pin) != $other} {
      lappend kept $shape
    }
  }
  return $kept
}

# Each of the first shapes lies inside one of the second
proc inside {inner outer} {
  foreach shape $inner {
    lassign $shape - xl yl xh yh
    set found 0
    foreach other $outer {
      lassign $other - oxl oyl oxh oyh
      if {$xl >= $oxl && $yl >= $oyl && $xh <= $oxh && $yh <= $oyh} {
        set found 1
        break
      }
    }
    if {!$found} {
      return 0
    }
  }
  return 1
}

# The new master keeps the wires when, out to twice M1's spacing around
# each via that lands on the cell, it brings no metal of another pin that
# the present one lacks and covers the via with its pin at least as the
# present one does; around the vias of its row's neighbours it brings no
# metal at all that the present one lacks; and its footprint takes only
# the rows' fill
proc keeps_wires {inst master neighbours} {
  set present [$inst getMaster]
  set bbox    [$inst getBBox]
  set xl [$bbox xMin]
  set yl [$bbox yMin]
  set xh [expr {$xl + max([$present getWidth], [$master getWidth])}]
  set yh [$bbox yMax]
  foreach other $neighbours {
    set other_box [$other getBBox]
    if {[$other_box xMax] > $xl && [$other_box xMin] < [expr {$xl + [$master getWidth]}]} {
      return 0
    }
  }
  set old_shapes [placed_shapes $inst $present]
  set new_shapes [placed_shapes $inst $master]
  set window_box [list [expr {$xl - $::halo}] $yl [expr {$xh + $::halo}] $yh]
  set own [landings $inst {*}$window_box]
  if {![llength $own]} {
    return 0
  }
  foreach box $own {
    lassign $box bxl byl bxh byh
    set pins [lsort -unique [lmap shape [clipped $old_shapes {*}$box] {lindex $shape 0}]]
    if {[llength $pins] != 1 || $pins eq "OBS"} {
      return 0
    }
    set window [list [expr {$bxl - $::halo}] [expr {$byl - $::halo}] [expr {$bxh + $::halo}] [expr {$byh + $::halo}]]
    if {![inside [clipped [of_pin $new_shapes $pins 1] {*}$window] [clipped [of_pin $old_shapes $pins 1] {*}$window]]} {
      return 0
    }
    if {![inside [clipped [of_pin $old_shapes $pins] {*}$box] [clipped [of_pin $new_shapes $pins] {*}$box]]} {
      return 0
    }
  }
  foreach other $neighbours {
    foreach box [landings $other {*}$window_box] {
      lassign $box bxl byl bxh byh
      set window [list [expr {$bxl - $::halo}] [expr {$byl - $::halo}] [expr {$bxh + $::halo}] [expr {$byh + $::halo}]]
      if {![inside [clipped $new_shapes {*}$window] [clipped $old_shapes {*}$window]]} {
        return 0
      }
    }
  }
  return 1
}

# ----------------------------------------------------------------------
# Choice
# ----------------------------------------------------------------------

set short [dict create]
set buffers {}
for {set index 0} {$index < 8} {incr index} {
  dict set short $index [short_ports $index]
  foreach port [dict get $short $index] {
    lappend buffers [port_driver $port]
  }
}
set neighbours [row_neighbours $buffers]

set rows    {}
set swapped [dict create]
set kept    0
for {set index 0} {$index < 8} {incr index} {
  set ports  [dict get $short $index]
  set before 1e9
  set after  1e9
  set moved  0
  foreach port $ports {
    set buffer  [port_driver $port]
    set present [[$buffer getMaster] getName]
    set best    [worst_of [list [port_slacks $port]]]
    set start   $best
    set before  [expr {min($before, $best)}]
    set best_master $present
    foreach name $palette {
      set master [$db findMaster $name]
      if {$name eq $present} {
        continue
      }
      if {![keeps_wires $buffer $master [dict get $neighbours [$buffer getName]]]} {
        incr kept
        continue
      }
      $buffer swapMaster $master
      set worst [worst_of [list [port_slacks $port]]]
      if {$worst > $best + 0.05} {
        set best        $worst
        set best_master $name
      }
    }
    $buffer swapMaster [$db findMaster $best_master]
    if {$best_master ne $present} {
      incr moved
      dict set swapped [$buffer getName] [format "%-24s %-22s %-22s %8.2f %8.2f" $port $present $best_master $start $best]
    }
    set after [expr {min($after, $best)}]
  }
  if {![llength $ports]} {
    lappend rows [format "PC%d   %5d %5d %8s %8s" $index 0 0 - -]
  } else {
    lappend rows [format "PC%d   %5d %5d %8.2f %8.2f" $index [llength $ports] $moved $before $after]
  }
  puts [lindex $rows end]
}

# ----------------------------------------------------------------------
# Report and swaps
# ----------------------------------------------------------------------

# The database of this session carries the extraction, on which the
# router's checks misread the wires (run tile-route-18): the swaps are
# applied to the read trim stage's database in a session of their own
# (read_eco_apply.tcl)
set handle [open $report_dir/read_eco_swaps.txt w]
dict for {name line} $swapped {
  puts $handle "$name [lindex $line 2]"
}
close $handle

set handle [open $report_dir/read_eco.txt w]
puts $handle "Read window at the tile pins at SS on the routed wires, bits short of $aim ps (ps)"
puts $handle ""
puts $handle "Entries refused as they would not keep the wires: $kept"
puts $handle ""
puts $handle [format "%-5s %5s %5s %8s %8s" Part Short Moved Before After]
foreach row $rows {
  puts $handle $row
}
puts $handle ""
puts $handle [format "%-24s %-22s %-22s %8s %8s" Port Before After Before After]
dict for {name line} $swapped {
  puts $handle $line
}
close $handle
puts [exec cat $report_dir/read_eco.txt]
