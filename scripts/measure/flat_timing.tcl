# ----------------------------------------------------------------------
# flat_timing.tcl
# Setup and hold across the partition boundaries
# ----------------------------------------------------------------------

source scripts/measure/timing_session.tcl

set report     $::env(MEASURE_REPORT)
set path_count 5000
set shown      10

# ----------------------------------------------------------------------
# Totals
# ----------------------------------------------------------------------

set handle [open $report w]
puts $handle "Flat timing, $level, $corner corner, with the constraints' derates (ps)"
inputs_header $handle
puts $handle ""
puts $handle [format "%-8s %12s %12s %14s" Check WNS TNS "Failing paths"]

set failures 0
foreach {check delay} {setup max hold min} {
  set worst [worst_slack -$delay]
  set total [total_negative_slack -$delay]
  set count [llength [find_timing_paths -path_delay $delay -group_path_count 100000 \
                        -endpoint_path_count 1 -slack_max 0]]
  if {$worst eq "" || abs($worst) >= 1e9} {
    puts $handle [format "%-8s %12s" $check "no path"]
    incr failures
    continue
  }
  puts $handle [format "%-8s %12.1f %12.1f %14d" $check $worst $total $count]
  if {$worst < 0} {
    incr failures
  }
}

# ----------------------------------------------------------------------
# Paths crossing a partition boundary
# ----------------------------------------------------------------------

# Level part of a pin or port name: u_pchan<N>, or top for the rest
proc part_of {name} {
  if {[regexp {^(u_pchan\d)/} $name -> copy]} {
    return $copy
  }
  return top
}

if {$level eq "tile"} {
  foreach {check delay} {setup max hold min} {
    set crossing {}
    foreach path [find_timing_paths -path_delay $delay -group_path_count $path_count \
                    -endpoint_path_count 1 -sort_by_slack] {
      set from [get_full_name [get_property $path startpoint]]
      set to   [get_full_name [get_property $path endpoint]]
      if {[part_of $from] ne [part_of $to]} {
        lappend crossing [list [get_property $path slack] $from $to]
      }
    }
    puts $handle "\nWorst $check paths crossing a partition boundary, of the $path_count worst endpoints"
    puts $handle [format "%10s  %-50s %s" Slack Startpoint Endpoint]
    if {![llength $crossing]} {
      puts $handle "  none among them"
    }
    foreach row [lrange $crossing 0 [expr {$shown - 1}]] {
      lassign $row slack from to
      puts $handle [format "%10.1f  %-50s %s" $slack $from $to]
    }
  }
}

# ----------------------------------------------------------------------
# Register bus of the farthest partition
# ----------------------------------------------------------------------

# u_pchan0 sits about 1,000 um from the APB block, and its register bus
# is the longest path between the levels
if {$level eq "tile"} {
  puts $handle "\nRegister bus of u_pchan0, worst slack through its reg_* pins"
  puts $handle [format "%-10s %-8s %10s  %s" Direction Check Slack Endpoint]
  foreach {direction pattern} {in {reg_sel reg_wr reg_addr* reg_wdata*} out {reg_rdata* reg_ack}} {
    set pins [get_pins [lmap name $pattern {string cat u_pchan0/ $name}]]
    foreach {check delay} {setup max hold min} {
      set path [find_timing_paths -through $pins -path_delay $delay]
      if {![llength $path]} {
        puts $handle [format "%-10s %-8s %10s" $direction $check "no path"]
        incr failures
        continue
      }
      puts $handle [format "%-10s %-8s %10.1f  %s" $direction $check [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}

# ----------------------------------------------------------------------
# Minimum input delays that the partition states
# ----------------------------------------------------------------------

# The partition's constraints give these inputs a minimum delay from
# the mean clk_core arrival at its registers. The tile must deliver at
# least that much, pin by pin, in every copy.
if {$level eq "tile"} {
  derates_off
  puts $handle "\nMinimum input delay at the first cell inside each partition pin, from the mean clk_core arrival"
  puts $handle "at the partition's core registers (read launch branch left out)"
  puts $handle [format "%-10s %-30s %10s %10s %8s  %s" Partition Inputs Stated Delivered Result "Earliest pin"]
  set core_arrivals [dict create]
  foreach pin [all_registers -clock clk_core -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {[regexp {^(u_pchan\d)/} $name -> copy] && ![launch_branch_pin $name] &&
        $arrival ne "" && abs($arrival) < 1e9} {
      dict lappend core_arrivals $copy $arrival
    }
  }
  foreach copy $pchan_copies {
    if {![dict exists $core_arrivals $copy]} {
      puts $handle [format "%-10s no clk_core register found" $copy]
      incr failures
      continue
    }
    set arrivals [dict get $core_arrivals $copy]
    set total [tcl::mathop::+ {*}$arrivals]
    set count [llength $arrivals]
    set mean [expr {$total / $count}]
    foreach {label patterns stated} {"register bus" {reg_sel reg_wr reg_addr* reg_wdata*} 25.0
                                     "log read data" {log_rd_data*} 10.0} {
      set earliest ""
      set earliest_pin ""
      foreach pattern $patterns {
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet $copy/$pattern] -filter "direction==input"] {
          if {[get_property $pin is_hierarchical]} {
            continue
          }
          foreach property {arrival_min_rise arrival_min_fall} {
            set arrival [get_property $pin $property]
            if {$arrival ne "" && $arrival < 1e9 && ($earliest eq "" || $arrival < $earliest)} {
              set earliest $arrival
              set earliest_pin [get_full_name $pin]
            }
          }
        }
      }
      if {$earliest eq ""} {
        puts $handle [format "%-10s %-30s no arrival" $copy $label]
        incr failures
        continue
      }
      set delivered [expr {$earliest - $mean}]
      set result [expr {$delivered >= $stated ? "PASS" : "FAIL"}]
      if {$result eq "FAIL"} {
        incr failures
      }
      puts $handle [format "%-10s %-30s %10.1f %10.1f %8s  %s" $copy $label $stated $delivered $result $earliest_pin]
    }
  }
}

finish $handle $failures
