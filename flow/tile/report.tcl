# ----------------------------------------------------------------------
# report.tcl
# Tile clock and slack figures at one corner
# ----------------------------------------------------------------------

source flow/common/tile_platform.tcl
source flow/common/extract.tcl
source flow/tile/clock_chains.tcl
set_thread_count $thread_count

set stage      $::env(TILE_REPORT_STAGE)
set corner     $::env(TILE_CORNER)
set parasitics $::env(TILE_PARASITICS)
set sdc        $::env(TILE_SDC)

# One corner a session, as sign-off reads it
suppress_message STA 1212
foreach lib [corner_libs $corner $vt_list] {
  read_liberty $lib
}
read_liberty $log_ram_lib
read_liberty [pchan_lib $corner]
read_db $build_dir/$stage.odb

set ::clock_tree_built 1
read_sdc $sdc

source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
if {$parasitics eq "extract"} {
  extract_for_timing $report_dir/${stage}_${corner}.spef
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------

# Insertion and skew are read without the derates, which belong to the
# slack checks
unset_timing_derate
report_worst_slack -max > /dev/null

# Least, mean and largest rising arrival at the pins
proc arrivals {pins {offset 0.0}} {
  set values {}
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    if {$late ne "" && $late < 1e9} {
      lappend values [expr {$late + $offset}]
    }
  }
  if {![llength $values]} {
    return {}
  }
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] \
            [tcl::mathfunc::max {*}$values] [llength $values]]
}

set rows {}
proc add_row {label pins {offset 0.0}} {
  global rows
  set values [arrivals $pins $offset]
  if {![llength $values]} {
    lappend rows [format "%-34s %8s" $label "no arrival"]
    return
  }
  lassign $values least mean largest count
  lappend rows [format "%-34s %8d %10.1f %10.1f %10.1f %10.1f" $label $count \
    $least $mean $largest [expr {$largest - $least}]]
}

set view_min [view_latency [pchan_lib $corner] min]
set view_max [view_latency [pchan_lib $corner] max]

set top_pins {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {![[$inst getMaster] isBlock]} {
    lappend top_pins $pin
  }
}
set pchan_pins [get_pins u_pchan*/clk_core]
set macro_pins [get_pins -of_objects [get_cells -filter "ref_name==$log_ram_cell" *] -filter "name==wclk||name==rclk"]

add_row "clk_core top registers" $top_pins
add_row "clk_core partition pins" $pchan_pins
add_row "partition registers, early view" $pchan_pins $view_min
add_row "partition registers, late view" $pchan_pins $view_max
add_row "clk_core log macro pins" $macro_pins
add_row "pclk registers" [all_registers -clock pclk -clock_pins]

set report [open $report_dir/${stage}_${corner}_clocks.txt w]
puts $report "Clock arrival from the clock port, $corner, $parasitics parasitics, no derate (ps)"
puts $report ""
puts $report [format "%-34s %8s %10s %10s %10s %10s" Group Pins Least Mean Largest Spread]
foreach row $rows {
  puts $report $row
}
puts $report ""
puts $report [format "Partition view latency, early and late: %.1f and %.1f ps" $view_min $view_max]
set top [arrivals $top_pins]
set flat_least [expr {min([lindex $top 0], [lindex [arrivals $pchan_pins $view_min] 0])}]
set flat_largest [expr {max([lindex $top 2], [lindex [arrivals $pchan_pins $view_max] 2])}]
puts $report [format "clk_core skew over the top's registers: %.1f ps" [expr {[lindex $top 2] - [lindex $top 0]}]]
puts $report [format "clk_core insertion to the top's registers: %.1f ps largest" [lindex $top 2]]
puts $report [format "clk_core insertion over the tile, partition registers by their late view: %.1f ps largest" \
  $flat_largest]
puts $report [format "clk_core skew over the tile, partition registers by their view: %.1f ps" \
  [expr {$flat_largest - $flat_least}]]

puts $report ""
puts $report "Log clusters against their partition pin plus the view's late latency (ps)"
puts $report ""
puts $report [format "%-8s %6s %9s %9s %9s %9s %9s %9s %9s" Cluster Pins Least Mean Largest Target Gated Direct Macros]
foreach row [cluster_rows [log_clusters] $view_max] {
  puts $report $row
}

# ----------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------

read_sdc $sdc
report_worst_slack -max > /dev/null

# A path is the tile's own when neither end is a partition pin
proc own_path {path} {
  foreach end {startpoint endpoint} {
    if {[regexp {^u_pchan\d+/} [get_full_name [get_property $path $end]]]} {
      return 0
    }
  }
  return 1
}

puts $report ""
puts $report "Worst slack by clock, $corner, with derates (ps)"
puts $report ""
puts $report [format "%-10s %-10s %10s %12s %10s %12s %10s" Clock Paths "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS" Endpoints]
foreach clock [all_clocks] {
  set name [get_property $clock full_name]
  set figures [dict create own {1e30 0.0 1e30 0.0 0} all {1e30 0.0 1e30 0.0 0}]
  foreach delay {max min} offset {0 2} {
    foreach path [find_timing_paths -path_delay $delay -path_group $name \
                    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30] {
      set slack [get_property $path slack]
      foreach kind [expr {[own_path $path] ? {own all} : {all}}] {
        set values [dict get $figures $kind]
        lset values $offset [expr {min([lindex $values $offset], $slack)}]
        if {$slack < 0} {
          lset values [expr {$offset + 1}] [expr {[lindex $values [expr {$offset + 1}]] + $slack}]
        }
        if {$delay eq "max"} {
          lset values 4 [expr {[lindex $values 4] + 1}]
        }
        dict set figures $kind $values
      }
    }
  }
  foreach kind {own all} {
    lassign [dict get $figures $kind] setup setup_total hold hold_total count
    if {$count == 0} {
      puts $report [format "%-10s %-10s %10s" $name $kind "no paths"]
      continue
    }
    puts $report [format "%-10s %-10s %10.1f %12.1f %10.1f %12.1f %10d" $name $kind \
      $setup $setup_total $hold $hold_total $count]
  }
}
close $report
puts [exec cat $report_dir/${stage}_${corner}_clocks.txt]

report_wns -digits 1
report_tns -digits 1
report_wns -min -digits 1
report_tns -min -digits 1

set timing_report $report_dir/${stage}_${corner}_timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $timing_report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $timing_report
