# ----------------------------------------------------------------------
# core_clock.tcl
# clk_core skew and insertion over every register
# ----------------------------------------------------------------------

source scripts/measure/timing_session.tcl

# Ideal clocks have no tree to measure
if {$clocks ne "propagated"} {
  error "clock figures need propagated clocks, and MEASURE_CLOCKS is $clocks"
}

set report $::env(MEASURE_REPORT)

# Limits by level: skew, insertion, and the partition's own build target
if {$level eq "tile"} {
  set skew_limit      100.0
  set insertion_limit 595.0
} else {
  set skew_limit      80.0
  set insertion_limit 350.0
  set skew_target     55.0
}

derates_off

# ----------------------------------------------------------------------
# Arrivals by group
# ----------------------------------------------------------------------

# Rising arrival at every edge-triggered register of clk_core, grouped by
# partition copy (u_pchan<N>) or the top's own registers
set groups [dict create]
set all {}
set launch {}
foreach pin [all_registers -clock clk_core -clock_pins -edge_triggered] {
  set time [get_property $pin arrival_max_rise]
  if {$time eq "" || abs($time) >= 1e9} {
    continue
  }
  set name [get_full_name $pin]
  if {[launch_branch_pin $name]} {
    lappend launch $time
    continue
  }
  set group $level
  if {$level eq "tile"} {
    set group top
    regexp {^(u_pchan\d)/} $name -> group
  }
  dict lappend groups $group $time
  lappend all $time
}

set handle [open $report w]
puts $handle "Core clock report, $level, $corner corner, no derate (ps)"
inputs_header $handle
puts $handle "Rising arrival at every edge-triggered clk_core register clock pin from the clk_core pin,"
puts $handle "the read launch branch reported apart"
puts $handle "Limits: skew $skew_limit, insertion $insertion_limit over all registers of the level"
if {[info exists skew_target]} {
  puts $handle "Build target of the partition tree: skew $skew_target"
}
puts $handle ""
puts $handle [format "%-12s %9s %9s %9s %9s %9s  %s" Group Registers Least Mean Largest Skew Result]

proc row {handle label times result} {
  set least   [tcl::mathfunc::min {*}$times]
  set largest [tcl::mathfunc::max {*}$times]
  set mean    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $handle [format "%-12s %9d %9.1f %9.1f %9.1f %9.1f  %s" $label [llength $times] \
    $least $mean $largest [expr {$largest - $least}] $result]
  return [list $largest [expr {$largest - $least}]]
}

set failures 0
if {![llength $all]} {
  puts $handle "no clk_core register reached"
  finish $handle 1
}

if {$level eq "tile"} {
  foreach group [lsort [dict keys $groups]] {
    row $handle $group [dict get $groups $group] ""
  }
}
lassign [row $handle "all" $all ""] largest skew
if {[llength $launch]} {
  row $handle "read launch" $launch "apart, not in the limits"
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

puts $handle ""
if {$skew > $skew_limit} {
  puts $handle [format "FAIL skew %.1f over %.1f" $skew $skew_limit]
  incr failures
}
if {$largest > $insertion_limit} {
  puts $handle [format "FAIL insertion %.1f over %.1f" $largest $insertion_limit]
  incr failures
}
if {[info exists skew_target] && $skew > $skew_target} {
  puts $handle [format "note: skew %.1f over the build target of %.1f" $skew $skew_target]
}

finish $handle $failures
