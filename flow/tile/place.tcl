# ----------------------------------------------------------------------
# place.tcl
# Tile placement, port buffers, repair and placed timing
# ----------------------------------------------------------------------

source flow/common/tile_platform.tcl
set_thread_count $thread_count

set sdc $::env(TILE_SDC)

suppress_message STA 1212
foreach lib [corner_libs SS $vt_list] {
  read_liberty $lib
}
read_liberty $log_ram_lib
read_liberty [pchan_lib SS]
read_db $build_dir/scan.odb

utl::teeStringBegin
read_sdc $sdc
set sdc_log [utl::teeStringEnd]

source $kit_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-M7 -clock $min_clock_layer-M7

# M8 and M9 carry the supply mesh only and have no resistance in the
# platform's settings, which stops any drop analysis. These are the
# extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------

# buffer_ports leaves out clocks and inputs under case analysis. Those
# get a buffer by insert_buffer, except the write strobes, which go
# straight to their partition pin.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

set inserted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net  [$bterm getNet]
  if {[regexp {^pc\d_wdqs\d$} $name] || $net eq "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_buffer_$inserted
  incr inserted
}
puts "Port buffers inserted by name: $inserted"

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------

# The top's cells are few for its area, so the density target keeps
# them in clusters near their macros and pins instead of spreading them.
set place_density 0.60
global_placement -timing_driven -routability_driven -density $place_density

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

repair_tie_fanout -separation 1 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 1 [lindex $tie_high 0]/[lindex $tie_high 1]

estimate_parasitics -placement
repair_design

# ----------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------

detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose

# Port, tie and repair buffers join the supply nets
global_connect

write_db $build_dir/place.odb

# ----------------------------------------------------------------------
# Placed timing at SS
# ----------------------------------------------------------------------

estimate_parasitics -placement

set timing_report $report_dir/place_timing.txt
report_wns -digits 1 > $timing_report
report_tns -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_checks -path_delay max -group_path_count 10 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $timing_report

# Each endpoint's worst path, gathered by start and end register with
# bit and pseudo-channel numbers removed, and by the tile interface that
# it belongs to. Pins of partitions and macros keep their names.
proc register_group {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] >= 0 && ![regexp {^u_pchan\d+/|u_macro/} $name]} {
    regsub {/[^/]+$} $name {} name
  }
  regsub -all {\[\d+\]} $name {[*]} name
  regsub -all {^pc\d_} $name {pc*_} name
  regsub -all {^u_(pchan|log)\d+} $name {u_\1*} name
  return $name
}

proc interface {start end} {
  foreach {pattern label} {
    {^u_log|/log_}         "log bus"
    {^u_reg_bus|/reg_}     "register bus"
    {^u_apb|^apb_}         "APB"
    {^pc\*_tsv_|/tsv_}     "TSV ports"
    {^pc\*_|/(wr|rd)_}     "PHY ports"
  } {
    if {[regexp $pattern $start] || [regexp $pattern $end]} {
      return $label
    }
  }
  return "other"
}

set groups {}
set interfaces {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 \
                    -endpoint_path_count 1 -slack_max 1e30] {
  set start [register_group [get_property $path_end startpoint]]
  set end   [register_group [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  set label [interface $start $end]
  set key   [list $label $start $end]
  if {[dict exists $groups $key]} {
    lassign [dict get $groups $key] count worst
    dict set groups $key [list [incr count] [expr {min($worst, $slack)}]]
  } else {
    dict set groups $key [list 1 $slack]
  }
  if {![dict exists $interfaces $label]} {
    dict set interfaces $label [list 0 1e30 0.0]
  }
  lassign [dict get $interfaces $label] count worst total
  dict set interfaces $label [list [incr count] [expr {min($worst, $slack)}] \
                                   [expr {$total + min($slack, 0.0)}]]
}

set handle [open $report_dir/place_interfaces.txt w]
puts $handle "Placed setup timing at SS by interface of the tile (ps)"
puts $handle [format "%-16s %10s %12s %12s" Interface Endpoints WNS TNS]
dict for {label value} $interfaces {
  lassign $value count worst total
  puts $handle [format "%-16s %10d %12.1f %12.1f" $label $count $worst $total]
}
close $handle

set rows {}
dict for {key value} $groups {
  lappend rows [concat $key $value]
}
set handle [open $report_dir/place_path_groups.txt w]
puts $handle [format "%-14s %-40s %-40s %9s %10s" Interface Startpoint Endpoint Endpoints "Worst (ps)"]
foreach row [lsort -real -index 4 $rows] {
  lassign $row label start end count worst
  puts $handle [format "%-14s %-40s %-40s %9d %10.1f" $label $start $end $count $worst]
}
close $handle

report_design_area

# Cells by threshold flavour and kind, against the SLVT limit
set counts {L 0 R 0 SL 0}
set own 0
set port_buffers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    dict incr counts $flavour
    incr own
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 &&
      [string match BUF* [[[[lindex [$net getITerms] 0] getInst] getMaster] getName]]} {
    incr port_buffers
  }
}
set handle [open $report_dir/place_cells.txt w]
puts $handle [format "%-22s %8s %8s" Group Cells Share]
foreach {label flavour} {LVT L RVT R SLVT SL} {
  set count [dict get $counts $flavour]
  puts $handle [format "%-22s %8d %7.1f%%" $label $count [expr {100.0 * $count / $own}]]
}
puts $handle [format "%-22s %8d" "Own cells" $own]
puts $handle [format "%-22s %8d" "Ports with a buffer" $port_buffers]
puts $handle [format "%-22s %8d" "Ports" [llength [$block getBTerms]]]
close $handle

# ----------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------

# A global route of the placed tile measures overflow at the macro
# channels' mouths. It is not kept.
set_global_routing_layer_adjustment $min_signal_layer-M7 0.25
utl::teeStringBegin
global_route -allow_congestion -verbose \
  -congestion_report_file $report_dir/place_congestion.rpt
set route_log [utl::teeStringEnd]
set handle [open $report_dir/place_route.txt w]
puts $handle $route_log
close $handle

# ----------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------

save_image -width 2400 $report_dir/place.png

# ----------------------------------------------------------------------
# Gate
# ----------------------------------------------------------------------

set macro_orients {R0 MY}
set check_report  $report_dir/place_checks.txt
source flow/common/place_checks.tcl
