# ----------------------------------------------------------------------
# area.tcl
# Utilization and channel widths of one level
# ----------------------------------------------------------------------

set level  $::env(MEASURE_LEVEL)
set report $::env(MEASURE_REPORT)
if {$level eq "tile"} {
  set database $::env(MEASURE_TILE_DB)
} else {
  set database $::env(MEASURE_PCHAN_DB)
}

set channel_limit    12.0
set planned_channel  10.0
set planned_end      5.0
set planned_pair_gap 13.0
set planned_util     58.0

if {![file exists $database]} {
  error "$database does not exist"
}

# A DEF (the test cases) comes with the LEF files it needs
if {[file extension $database] eq ".def"} {
  foreach lef $::env(MEASURE_LEFS) {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
set unit  [expr {double([$block getDbUnitsPerMicron])}]

proc microns {value} {
  return [expr {$value / $::unit}]
}

proc box_area {box} {
  return [expr {[microns [$box dx]] * [microns [$box dy]]}]
}

# Overlap of two boxes given as {x0 y0 x1 y1}
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width  [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  return [expr {$width * $height}]
}

proc corners {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# ----------------------------------------------------------------------
# Cells and macros
# ----------------------------------------------------------------------

# Fillers are left out of the cell area. Taps, ties and every other
# standard cell count.
set cell_area 0.0
set cell_count 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros [list [$master getName] [$inst getName] [corners [$inst getBBox]]]
    continue
  }
  if {[$master isFiller] || [string match FILLER* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  incr cell_count
}

# ----------------------------------------------------------------------
# Placeable area
# ----------------------------------------------------------------------

# Rows less whatever a macro covers. Areas without rows (the notch) are
# outside the core area by this count.
set row_area 0.0
set covered  0.0
foreach row [$block getRows] {
  set row_box [corners [$row getBBox]]
  set row_area [expr {$row_area + [box_area [$row getBBox]]}]
  foreach macro $macros {
    set covered [expr {$covered + [overlap $row_box [lindex $macro 2]]}]
  }
}
set core_box  [$block getCoreArea]
set placeable [expr {$row_area - $covered}]

set handle [open $report w]
puts $handle "Area report, $level, $database (um, um2)"
puts $handle ""
set failures 0
if {$placeable <= 0 || $cell_count == 0} {
  puts $handle "FAIL no rows or no standard cells in $database"
  close $handle
  exit 1
}
set utilization [expr {100.0 * $cell_area / $placeable}]

puts $handle [format "%-34s %14s" Figure Value]
puts $handle [format "%-34s %14.1f" "Core box area" [box_area $core_box]]
puts $handle [format "%-34s %14.1f" "Row area" $row_area]
puts $handle [format "%-34s %14.1f" "Row area under macros" $covered]
puts $handle [format "%-34s %14d" "Standard cells (fillers out)" $cell_count]
puts $handle [format "%-34s %14.1f" "Standard cell area" $cell_area]
puts $handle [format "%-34s %14d" "Macros" [llength $macros]]
puts $handle [format "%-34s %13.1f%%" "Utilization" $utilization]
if {$level eq "partition"} {
  puts $handle "\nThe outline was sized for $planned_util% at the first placement, before trees and repair"
  puts $handle "\nRESULT PASS"
  close $handle
  exit 0
}

# ----------------------------------------------------------------------
# Channels between partitions
# ----------------------------------------------------------------------

set partitions {}
set logs {}
foreach macro $macros {
  if {[lindex $macro 0] eq "hci_pchan"} {
    lappend partitions $macro
  } else {
    lappend logs $macro
  }
}
if {[llength $partitions] != 8} {
  puts $handle "\nFAIL [llength $partitions] partitions placed, 8 expected"
  incr failures
}
set partitions [lsort -real -index {2 0} $partitions]

puts $handle "\nChannels between partitions (plan $planned_channel, limit $channel_limit; ends planned $planned_end)"
puts $handle [format "%-22s %10s  %s" Between Width Result]
set core_corners [corners $core_box]
puts $handle [format "%-22s %10.2f" "west end, [lindex $partitions 0 1]" \
  [expr {[lindex $partitions 0 2 0] - [lindex $core_corners 0]}]]
for {set index 1} {$index < [llength $partitions]} {incr index} {
  set west [lindex $partitions [expr {$index - 1}]]
  set east [lindex $partitions $index]
  set width [expr {[lindex $east 2 0] - [lindex $west 2 2]}]
  set result pass
  if {$width > $channel_limit || $width < 0} {
    set result FAIL
    incr failures
  }
  puts $handle [format "%-22s %10.2f  %s" "[lindex $west 1] [lindex $east 1]" $width $result]
}
puts $handle [format "%-22s %10.2f" "[lindex $partitions end 1], east end" \
  [expr {[lindex $core_corners 2] - [lindex $partitions end 2 2]}]]

# ----------------------------------------------------------------------
# Channels between log macros
# ----------------------------------------------------------------------

# Nearest macro to the east that shares some height, and nearest to the
# north that shares some width
proc neighbour {macro others axis} {
  lassign [lindex $macro 2] x0 y0 x1 y1
  set best ""
  set gap  1e9
  foreach other $others {
    if {[lindex $other 1] eq [lindex $macro 1]} {
      continue
    }
    lassign [lindex $other 2] ox0 oy0 ox1 oy1
    if {$axis eq "east"} {
      if {min($y1, $oy1) - max($y0, $oy0) <= 0 || $ox0 < $x1} {
        continue
      }
      set distance [expr {$ox0 - $x1}]
    } else {
      if {min($x1, $ox1) - max($x0, $ox0) <= 0 || $oy0 < $y1} {
        continue
      }
      set distance [expr {$oy0 - $y1}]
    }
    if {$distance < $gap} {
      set gap  $distance
      set best [lindex $other 1]
    }
  }
  return [list $best $gap]
}

puts $handle "\nChannels between log macros (plan: facing pairs about $planned_pair_gap apart, no limit)"
puts $handle [format "%-28s %-28s %10s %-28s %10s" Macro "East neighbour" Width "North neighbour" Width]
if {![llength $logs]} {
  puts $handle "FAIL no log macros placed"
  incr failures
}
foreach macro [lsort -real -index {2 0} [lsort -real -index {2 1} $logs]] {
  set row [list [lindex $macro 1]]
  foreach axis {east north} {
    lassign [neighbour $macro $logs $axis] name gap
    if {$name eq ""} {
      lappend row - -
    } else {
      lappend row $name [format %.2f $gap]
    }
  }
  puts $handle [format "%-28s %-28s %10s %-28s %10s" {*}$row]
}

if {$failures} {
  puts $handle "\nRESULT FAIL ($failures failed)"
} else {
  puts $handle "\nRESULT PASS"
}
close $handle
exit [expr {$failures ? 1 : 0}]
