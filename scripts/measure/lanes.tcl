# ----------------------------------------------------------------------
# lanes.tcl
# Capture tree and read launch figures of every lane
# ----------------------------------------------------------------------

source scripts/measure/timing_session.tcl

# Ideal clocks have no tree to measure
if {$clocks ne "propagated"} {
  error "clock figures need propagated clocks, and MEASURE_CLOCKS is $clocks"
}

set report          $::env(MEASURE_REPORT)
set skew_limit      25.0
set insertion_limit 150.0
set window_limit    45.0

# ----------------------------------------------------------------------
# Lanes of this level
# ----------------------------------------------------------------------

# The tile is measured at its own pins, where the host PHY sees the lanes
if {$level eq "tile"} {
  set prefixes {pc0_ pc1_ pc2_ pc3_ pc4_ pc5_ pc6_ pc7_}
} else {
  set prefixes {""}
}

# The forwarded strobe becomes a plain output of clk_core, so that its
# pin carries the clk_core arrival like the data pins beside it. As a
# generated clock its pin would read as the source, at 0.
foreach prefix $prefixes {
  delete_generated_clock [get_clocks ${prefix}rdqs]
  set_output_delay 0 -clock clk_core [get_ports "${prefix}rd_* ${prefix}rdqs"]
}
derates_off

set handle [open $report w]
puts $handle "Lane report, $level, $corner corner, no derate (ps)"
inputs_header $handle
set failures 0

# ----------------------------------------------------------------------
# Capture trees
# ----------------------------------------------------------------------

puts $handle "\nCapture trees, rising arrival at the lane's register clock pins from its wdqs pin"
puts $handle "Limits: skew $skew_limit, insertion $insertion_limit\n"
puts $handle [format "%-14s %9s %9s %9s %9s  %s" Clock Registers Least Largest Skew Result]

foreach prefix $prefixes {
  foreach lane {0 1 2 3} {
    set clock ${prefix}wdqs$lane
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      set time [get_property $pin arrival_max_rise]
      if {$time ne "" && abs($time) < 1e9} {
        lappend times $time
      }
    }
    if {![llength $times]} {
      puts $handle [format "%-14s %9s  FAIL no register reached" $clock 0]
      incr failures
      continue
    }
    set least   [tcl::mathfunc::min {*}$times]
    set largest [tcl::mathfunc::max {*}$times]
    set skew    [expr {$largest - $least}]
    set result pass
    if {$skew > $skew_limit || $largest > $insertion_limit} {
      set result FAIL
      incr failures
    }
    puts $handle [format "%-14s %9d %9.1f %9.1f %9.1f  %s" $clock [llength $times] \
      $least $largest $skew $result]
  }
}

# ----------------------------------------------------------------------
# Read launch window
# ----------------------------------------------------------------------

# Latest (max) or earliest (min) arrival of a rise or fall at a port.
# The pin's own arrival is read, because a path search for each of the
# 2,312 launch pins of the flat tile is far too slow.
proc port_arrival {port side edge} {
  set time [get_property [sta::find_pin [get_full_name $port]] arrival_${side}_$edge]
  if {$time eq "" || abs($time) >= 1e9} {
    return ""
  }
  return $time
}

puts $handle "\nRead launch, arrival at each bit's pin less the rdqs rise at its pin, both late and both early"
puts $handle "Limit: every bit within +-$window_limit of the rdqs edge\n"
puts $handle [format "%-16s %5s %9s %9s %9s  %s" Lane Bits "rdqs" Earliest Latest Result]

foreach prefix $prefixes {
  set strobe [get_ports ${prefix}rdqs]
  set strobe_late  [port_arrival $strobe max rise]
  set strobe_early [port_arrival $strobe min rise]
  if {$strobe_late eq "" || $strobe_early eq ""} {
    puts $handle [format "%-16s  FAIL no arrival at the pin" ${prefix}rdqs]
    incr failures
    continue
  }

  set groups {}
  foreach lane {0 1 2 3} {
    lappend groups ${prefix}lane$lane "${prefix}rd_lane${lane}_dq* ${prefix}rd_lane${lane}_crc*" 72
  }
  lappend groups ${prefix}rd_valid ${prefix}rd_valid 1

  foreach {label pattern expected} $groups {
    set ports [get_ports $pattern]
    set offsets {}
    set missing 0
    foreach port $ports {
      foreach edge {rise fall} {
        set late  [port_arrival $port max $edge]
        set early [port_arrival $port min $edge]
        if {$late eq "" || $early eq ""} {
          incr missing
          continue
        }
        lappend offsets [expr {$late - $strobe_late}] [expr {$early - $strobe_early}]
      }
    }
    if {[llength $ports] != $expected || $missing || ![llength $offsets]} {
      puts $handle [format "%-16s %5d  FAIL %d bits expected, %d edges without an arrival" \
        $label [llength $ports] $expected $missing]
      incr failures
      continue
    }
    set earliest [tcl::mathfunc::min {*}$offsets]
    set latest   [tcl::mathfunc::max {*}$offsets]
    set result pass
    if {$earliest < -$window_limit || $latest > $window_limit} {
      set result FAIL
      incr failures
    }
    puts $handle [format "%-16s %5d %9.1f %+9.1f %+9.1f  %s" $label [llength $ports] \
      $strobe_late $earliest $latest $result]
  }
}

finish $handle $failures
