# ----------------------------------------------------------------------
# cts_report.tcl
# Clock, read window and slack figures at one corner
# ----------------------------------------------------------------------

source flow/common/platform.tcl
source flow/common/vt.tcl
source flow/common/extract.tcl
set_thread_count 4

set out_dir    $::env(PCHAN_BUILD)
set stage      $::env(PCHAN_REPORT_STAGE)
set corner     $::env(PCHAN_CORNER)
set parasitics $::env(PCHAN_PARASITICS)
set sdc        $::env(PCHAN_SDC)

# One corner a session, so that rdqs takes this corner's latency alone
suppress_message STA 1212
foreach lib [corner_libs $corner $vt_list] {
  read_liberty $lib
}
read_db $out_dir/$stage.odb

set ::clock_tree_built 1
read_sdc $sdc

source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
if {$parasitics eq "extract"} {
  extract_for_timing $::env(PCHAN_BUILD)/reports/${stage}_${corner}.spef
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------

# Insertion and skew are read without the derates, which belong to the
# slack checks.
unset_timing_derate
report_worst_slack -max > /dev/null

# Least, mean and largest rising arrival at the clock pins
proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    if {$late ne "" && $late < 1e9} {
      lappend values $late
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
proc add_row {label pins} {
  global rows
  set values [arrivals $pins]
  if {![llength $values]} {
    lappend rows [format "%-26s %8s" $label "no arrival"]
    return
  }
  lassign $values least mean largest count
  lappend rows [format "%-26s %8d %10.1f %10.1f %10.1f %10.1f" $label $count \
    $least $mean $largest [expr {$largest - $least}]]
}

# The core tree's figures leave out the read launch branch, whose
# registers are clocked ahead of it on purpose and reported below
set launch_branch [get_pins -quiet {rd_lane*/CLK rd_valid_reg/CLK u_read_path.rdqs_enable_reg/CLK}]
set core_pins {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {[lsearch -exact $launch_branch $pin] < 0} {
    lappend core_pins $pin
  }
}
add_row "clk_core core tree" $core_pins
foreach lane {0 1 2 3} {
  add_row "wdqs$lane lane tree" [all_registers -clock wdqs$lane -clock_pins]
}
add_row "rdqs group registers" [get_pins {rd_lane*/CLK rd_valid_reg/CLK}]
add_row "rdqs group gates" [get_pins {u_read_path.g_lane*.u_launch_gate.u_icg/CLK u_read_path.u_rdqs_gate.u_icg/CLK}]

set handle [open $out_dir/reports/${stage}_${corner}_clocks.txt w]
puts $handle "Clock arrival at register clock pins from the clock port, $corner, no derate (ps)"
puts $handle ""
puts $handle [format "%-26s %8s %10s %10s %10s %10s" Tree Pins Least Mean Largest Skew]
foreach row $rows {
  puts $handle $row
}

# ----------------------------------------------------------------------
# Read window
# ----------------------------------------------------------------------

read_sdc $sdc
report_worst_slack -max > /dev/null

proc worst_slack {delay ports} {
  set path [find_timing_paths -path_delay $delay -to $ports -group_path_count 1]
  if {![llength $path]} {
    return ""
  }
  return [get_property $path slack]
}

# The SDC sets -45 and +45 around rdqs with 26.7 ps of setup and 8 ps of
# hold uncertainty, so a bit's offset from the strobe follows from its
# slacks.
puts $handle ""
puts $handle "Read window at the partition pins, $corner, with derates (ps)"
puts $handle ""
puts $handle [format "%-14s %12s %12s %14s %14s" Ports "Setup slack" "Hold slack" "Earliest bit" "Latest bit"]
foreach {label pattern} {lane0 rd_lane0_* lane1 rd_lane1_* lane2 rd_lane2_* lane3 rd_lane3_* rd_valid rd_valid} {
  set ports [get_ports $pattern]
  set setup [worst_slack max $ports]
  set hold  [worst_slack min $ports]
  if {$setup eq "" || $hold eq ""} {
    puts $handle [format "%-14s %12s" $label "unconstrained"]
    continue
  }
  puts $handle [format "%-14s %12.1f %12.1f %14.1f %14.1f" $label $setup $hold \
    [expr {$hold + 8.0 - 45.0}] [expr {45.0 - 26.7 - $setup}]]
}

# ----------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------

puts $handle ""
puts $handle "Worst slack by clock, $corner (ps)"
puts $handle ""
puts $handle [format "%-10s %12s %12s %12s %12s" Clock "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS"]
foreach clock [all_clocks] {
  set name [get_property $clock full_name]
  set figures {}
  foreach delay {max min} {
    set worst 0.0
    set total 0.0
    foreach path [find_timing_paths -path_delay $delay -path_group $name \
                    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set slack [get_property $path slack]
      set worst [expr {min($worst, $slack)}]
      set total [expr {$total + $slack}]
    }
    lappend figures $worst $total
  }
  puts $handle [format "%-10s %12.1f %12.1f %12.1f %12.1f" $name {*}$figures]
}
close $handle

report_wns -digits 1
report_tns -digits 1
report_wns -min -digits 1
report_tns -min -digits 1

set timing_report $out_dir/reports/${stage}_${corner}_timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $timing_report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $timing_report
