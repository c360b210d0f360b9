# ----------------------------------------------------------------------
# lane_report.tcl
# Lane report section of one corner, all 32 lanes
# ----------------------------------------------------------------------

source scripts/measure/timing_session.tcl

if {$level ne "tile" || $clocks ne "propagated"} {
  error "the lane report reads the flat tile with propagated clocks"
}

set section         $::env(LANE_REPORT_SECTION)
set skew_limit      25.0
set insertion_limit 150.0
set window_limit    45.0
set partitions      {0 1 2 3 4 5 6 7}
set lanes           {0 1 2 3}

# The forwarded strobes become plain outputs of clk_core, so that each
# rdqs pin carries its clk_core arrival like the data pins beside it
foreach pc $partitions {
  delete_generated_clock [get_clocks pc${pc}_rdqs]
  set_output_delay 0 -clock clk_core [get_ports "pc${pc}_rd_* pc${pc}_rdqs"]
}
derates_off

set failures 0
set lines {}
proc line {{text ""}} {
  lappend ::lines $text
}
proc verdict {failed} {
  if {$failed} {
    incr ::failures
    return FAIL
  }
  return PASS
}

# ----------------------------------------------------------------------
# Capture trees
# ----------------------------------------------------------------------

set capture_rows {}
set capture_over 0
foreach pc $partitions {
  foreach lane $lanes {
    set clock pc${pc}_wdqs$lane
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      set time [get_property $pin arrival_max_rise]
      if {$time ne "" && abs($time) < 1e9} {
        lappend times $time
      }
    }
    if {![llength $times]} {
      lappend capture_rows [list $clock 0 - - - - [verdict 1]]
      incr capture_over
      continue
    }
    set insertion [tcl::mathfunc::max {*}$times]
    set skew      [expr {$insertion - [tcl::mathfunc::min {*}$times]}]
    set result [verdict [expr {$skew > $skew_limit || $insertion > $insertion_limit}]]
    if {$result eq "FAIL"} {
      incr capture_over
    }
    lappend capture_rows [list $clock [llength $times] [format %.1f $insertion] \
      [format %.1f $insertion_limit] [format %.1f $skew] [format %.1f $skew_limit] $result]
  }
}

# ----------------------------------------------------------------------
# Read launch
# ----------------------------------------------------------------------

# Latest (max) or earliest (min) arrival of a rise or fall at a leaf pin
proc arrival {pin side edge} {
  set time [get_property $pin arrival_${side}_$edge]
  if {$time eq "" || abs($time) >= 1e9} {
    return ""
  }
  return $time
}

# The timer gives no arrival at a hierarchical pin, so a partition pin
# is read at the output of the cell inside the partition that drives it
proc partition_pin {pc name} {
  set net [sta::find_net u_pchan$pc/$name]
  if {$net eq "NULL" || $net eq ""} {
    return ""
  }
  set drivers {}
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[get_property $pin direction] eq "output"} {
      lappend drivers $pin
    }
  }
  $pins finish
  return [expr {[llength $drivers] == 1 ? [lindex $drivers 0] : ""}]
}

# Offsets of the bits against the strobe, both late and both early, as
# {earliest latest} or an empty list when an arrival is missing
proc offsets {bits strobe} {
  set strobe_late  [arrival $strobe max rise]
  set strobe_early [arrival $strobe min rise]
  if {$strobe_late eq "" || $strobe_early eq ""} {
    return {}
  }
  set values {}
  foreach bit $bits {
    foreach edge {rise fall} {
      set late  [arrival $bit max $edge]
      set early [arrival $bit min $edge]
      if {$late eq "" || $early eq ""} {
        return {}
      }
      lappend values [expr {$late - $strobe_late}] [expr {$early - $strobe_early}]
    }
  }
  if {![llength $values]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# One decimal with its sign, and no negative zero
proc signed {value} {
  return [format %+.1f [expr {round($value * 10.0) / 10.0}]]
}

# Cells of one side of the launch table, and its share of failures
proc window_cells {range expected count} {
  global window_limit
  if {$count != $expected || ![llength $range]} {
    return [list - - [verdict 1]]
  }
  lassign $range earliest latest
  set failed [expr {$earliest < -$window_limit || $latest > $window_limit}]
  return [list [signed $earliest] [signed $latest] [verdict $failed]]
}

set launch_rows {}
set launch_over {partition 0 tile 0}
foreach pc $partitions {
  set groups {}
  foreach lane $lanes {
    set names {}
    for {set bit 0} {$bit < 64} {incr bit} {
      lappend names rd_lane${lane}_dq\[$bit\]
    }
    for {set bit 0} {$bit < 8} {incr bit} {
      lappend names rd_lane${lane}_crc\[$bit\]
    }
    lappend groups "pc$pc lane $lane" $names
  }
  lappend groups "pc$pc rd_valid" rd_valid

  foreach {label names} $groups {
    set inner {}
    set outer {}
    foreach name $names {
      set pin [partition_pin $pc $name]
      if {$pin ne ""} {
        lappend inner $pin
      }
      set port [sta::find_pin pc${pc}_$name]
      if {$port ne "NULL"} {
        lappend outer $port
      }
    }
    set cells {}
    foreach side {partition tile} bits [list $inner $outer] \
            strobe [list [partition_pin $pc rdqs] [sta::find_pin pc${pc}_rdqs]] {
      set range {}
      if {$strobe ne "" && $strobe ne "NULL"} {
        set range [offsets $bits $strobe]
      }
      set side_cells [window_cells $range [llength $names] [llength $bits]]
      if {[lindex $side_cells 2] eq "FAIL"} {
        dict incr launch_over $side
      }
      lappend cells {*}$side_cells
    }
    lappend launch_rows [list $label [llength $names] {*}$cells [format "+-%.1f" $window_limit]]
  }
}

# ----------------------------------------------------------------------
# Section
# ----------------------------------------------------------------------

proc cells {row widths} {
  set text {}
  foreach width $widths value $row {
    lappend text [format "%-${width}s" $value]
  }
  return [string trimright "   [join $text {  }]"]
}

# Simple table, the heading rows between the first two borders
proc table {caption headings rows} {
  set widths {}
  foreach row [concat $headings $rows] {
    for {set column 0} {$column < [llength $row]} {incr column} {
      set size [string length [lindex $row $column]]
      if {$column >= [llength $widths]} {
        lappend widths $size
      } elseif {$size > [lindex $widths $column]} {
        lset widths $column $size
      }
    }
  }
  set border "   [join [lmap width $widths {string repeat = $width}] {  }]"
  line ".. table:: $caption"
  line
  line $border
  foreach row $headings {
    line [cells $row $widths]
  }
  line $border
  foreach row $rows {
    line [cells $row $widths]
  }
  line $border
  line
}

set titles {SS {1 Slow corner (SS)} FF {2 Fast corner (FF)}}
set title [dict get $titles $corner]
line $title
line [string repeat = [string length $title]]
line
line "Arrivals are read without derates, after extraction, with every"
line "partition copy linked as its netlist and its own parasitics"
line "([spef_origin $pchan_spef]; [spef_origin $tile_spef])."
line "$unannotated drivers have no parasitics."
line
line "Capture insertion is the latest rising arrival at a lane's register"
line "clock pins from its ``wdqs`` pin at the tile, and skew is the latest"
line "less the earliest."
line
table "Capture trees at $corner (ps)" \
  {{Clock Registers Insertion Limit Skew Limit Result}} $capture_rows

line "Each offset is a bit's arrival less that of the ``rdqs`` rise, late"
line "against late and early against early, over rising and falling data."
line "At the partition pins it is read at the cell that drives each pin"
line "inside the partition, and at the tile pins at the ports."
line
table "Read launch offsets against rdqs at $corner (ps)" \
  {{Lane Bits Partition Partition Partition Tile Tile Tile Limit} \
   {"" "" earliest latest result earliest latest result ""}} $launch_rows

set summary [format "Lanes over their limits at %s: capture %d of 32, launch at the partition pins %d of 40, at the tile pins %d of 40." \
  $corner $capture_over [dict get $launch_over partition] [dict get $launch_over tile]]
line $summary
line

set handle [open $section w]
puts $handle [join $lines "\n"]
close $handle
puts $summary
exit [expr {$failures ? 1 : 0}]
