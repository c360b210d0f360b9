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

# Limits by level: skew, insertion, and the build target of the
# partition's core tree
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

# Rising arrival at every edge-triggered register of clk_core. The tile
# also groups them by partition copy (u_pchan<N>) or the top's own.
set groups    [dict create]
set all       {}
set core_tree {}
set launch    {}
foreach pin [all_registers -clock clk_core -clock_pins -edge_triggered] {
  set time [get_property $pin arrival_max_rise]
  if {$time eq "" || abs($time) >= 1e9} {
    continue
  }
  set name [get_full_name $pin]
  lappend all $time
  if {[launch_branch_pin $name]} {
    lappend launch $time
  } else {
    lappend core_tree $time
  }
  if {$level eq "tile"} {
    set group top
    regexp {^(u_pchan\d)/} $name -> group
    dict lappend groups $group $time
  }
}

# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------

set handle [open $report w]
puts $handle "Core clock report, $level, $corner corner, no derate (ps)"
inputs_header $handle
puts $handle "Rising arrival at every edge-triggered clk_core register clock pin from the clk_core pin"
puts $handle "Limits on every register of the level: skew $skew_limit, insertion $insertion_limit"
puts $handle "The read launch branch (rd_lane*, rd_valid and the rdqs enable register) and the core tree"
puts $handle "without it are shown beside that figure and are not judged"
if {[info exists skew_target]} {
  puts $handle "Build target of the partition's core tree without the launch branch: skew $skew_target"
}
puts $handle ""
puts $handle [format "%-32s %9s %9s %9s %9s %9s  %s" Group Registers Least Mean Largest Skew Result]

# One row of figures. Returns the largest arrival and the skew, or
# nothing for an empty group.
proc row {handle label times result} {
  if {![llength $times]} {
    puts $handle [format "%-32s %9d  no register" $label 0]
    return {}
  }
  set least   [tcl::mathfunc::min {*}$times]
  set largest [tcl::mathfunc::max {*}$times]
  set mean    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set skew    [expr {$largest - $least}]
  puts $handle [format "%-32s %9d %9.1f %9.1f %9.1f %9.1f  %s" $label [llength $times] \
    $least $mean $largest $skew $result]
  return [list $largest $skew]
}

if {![llength $all]} {
  puts $handle "no clk_core register reached"
  finish $handle 1
}

set largest [tcl::mathfunc::max {*}$all]
set skew    [expr {$largest - [tcl::mathfunc::min {*}$all]}]
set verdict [expr {$skew <= $skew_limit && $largest <= $insertion_limit ? "pass" : "FAIL"}]

if {$level eq "tile"} {
  foreach group [lsort [dict keys $groups]] {
    row $handle $group [dict get $groups $group] ""
  }
}
row $handle "every register" $all $verdict
set core_figures [row $handle "core tree without launch branch" $core_tree "not judged"]
row $handle "read launch branch" $launch "not judged"

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

puts $handle ""
set failures 0
if {$skew > $skew_limit} {
  puts $handle [format "FAIL skew %.1f over %.1f, every clk_core register" $skew $skew_limit]
  incr failures
}
if {$largest > $insertion_limit} {
  puts $handle [format "FAIL insertion %.1f over %.1f, every clk_core register" $largest $insertion_limit]
  incr failures
}
if {[info exists skew_target] && [llength $core_figures]} {
  set core_skew [lindex $core_figures 1]
  if {$core_skew > $skew_target} {
    puts $handle [format "note: core tree skew %.1f without the launch branch, over the build target of %.1f" \
      $core_skew $skew_target]
  }
}

finish $handle $failures
