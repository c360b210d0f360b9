# ----------------------------------------------------------------------
# place.tcl
# Partition placement, repair and placed timing
# ----------------------------------------------------------------------

source flow/common/platform.tcl
source flow/common/vt.tcl
set_thread_count 4

set out_dir $::env(PCHAN_BUILD)
set rpt_dir $out_dir/reports
set sdc     $::env(PCHAN_SDC)

suppress_message STA 1212
foreach lib [corner_libs SS $vt_list] {
  read_liberty $lib
}
read_db $out_dir/scan.odb

utl::teeStringBegin
read_sdc $sdc
set sdc_log [utl::teeStringEnd]

source $kit_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-M6 -clock $min_clock_layer-M6

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------

set place_density 0.65
global_placement -timing_driven -routability_driven -density $place_density

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

repair_tie_fanout -separation 1 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 1 [lindex $tie_high 0]/[lindex $tie_high 1]

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
repair_timing -setup

# ----------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------

detailed_placement
optimize_mirroring
detailed_placement

# Port, tie and repair buffers join the supply nets
global_connect

write_db $out_dir/place.odb

# ----------------------------------------------------------------------
# Placed timing at SS
# ----------------------------------------------------------------------

estimate_parasitics -placement

set timing_report $rpt_dir/place_timing.txt
report_wns -digits 1 > $timing_report
report_tns -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_checks -path_delay max -group_path_count 10 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $timing_report

# Failing endpoints gathered by start and end register, bit index removed
proc register_group {pin} {
  set name [get_full_name $pin]
  regsub {/[^/]+$} $name {} name
  regsub -all {\[\d+\]} $name {[*]} name
  return $name
}

# Count, worst and total slack of the failing endpoints under one key
proc tally {table_name key slack} {
  upvar $table_name table
  if {[dict exists $table $key]} {
    lassign [dict get $table $key] count worst total
    dict set table $key [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
  } else {
    dict set table $key [list 1 $slack $slack]
  }
}

set groups {}
set clocks {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 0] {
  set clock [get_property [get_property $path_end endpoint_clock] full_name]
  set start [register_group [get_property $path_end startpoint]]
  set end   [register_group [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  tally clocks $clock $slack
  tally groups [list $clock $start $end] $slack
}
set rows {}
dict for {key value} $groups {
  lappend rows [concat $key $value]
}
set handle [open $rpt_dir/place_path_groups.txt w]
puts $handle [format "%-10s %9s %10s %12s" Clock Endpoints "WNS (ps)" "TNS (ps)"]
dict for {clock value} $clocks {
  lassign $value count worst total
  puts $handle [format "%-10s %9d %10.1f %12.1f" $clock $count $worst $total]
}
puts $handle ""
puts $handle [format "%-10s %-44s %-44s %9s %10s" Clock Startpoint Endpoint Endpoints "Worst (ps)"]
foreach row [lsort -real -index 4 $rows] {
  lassign $row clock start end count worst total
  puts $handle [format "%-10s %-44s %-44s %9d %10.1f" $clock $start $end $count $worst]
}
close $handle

# Worst setup and hold slack of every clock, met or not
set handle [open $rpt_dir/place_clock_slack.txt w]
puts $handle [format "%-10s %12s %12s" Clock "Setup (ps)" "Hold (ps)"]
foreach clock [all_clocks] {
  set name [get_property $clock full_name]
  set worst {}
  foreach delay {max min} {
    set path_end [find_timing_paths -path_delay $delay -group_path_count 1 \
                    -endpoint_path_count 1 -path_group $name]
    lappend worst [expr {[llength $path_end] ? [format %.1f [get_property $path_end slack]] : "none"}]
  }
  puts $handle [format "%-10s %12s %12s" $name {*}$worst]
}
close $handle

report_design_area

# Cells by threshold flavour, against the SLVT limit
set counts {L 0 R 0 SL 0}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr counts $flavour
  }
  incr total
}
set handle [open $rpt_dir/place_cells.txt w]
puts $handle [format "%-12s %8s %8s" Flavour Cells Share]
foreach {label flavour} {LVT L RVT R SLVT SL} {
  set count [dict get $counts $flavour]
  puts $handle [format "%-12s %8d %7.1f%%" $label $count [expr {100.0 * $count / $total}]]
}
puts $handle [format "%-12s %8d" Total $total]
close $handle

# ----------------------------------------------------------------------
# Gate
# ----------------------------------------------------------------------

set macro_orients {R0 MY}
set check_report  $rpt_dir/place_checks.txt
source flow/common/place_checks.tcl
