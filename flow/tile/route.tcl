# ----------------------------------------------------------------------
# route.tcl
# Tile global and detailed routing and fill
# ----------------------------------------------------------------------

source flow/common/tile_platform.tcl
source flow/common/cts_route_overflow.tcl
set_thread_count $thread_count

set sdc $::env(TILE_SDC)

suppress_message STA 1212
foreach lib [corner_libs SS $vt_list] {
  read_liberty $lib
}
read_liberty $log_ram_lib
read_liberty [pchan_lib SS]
read_db $build_dir/cts.odb

set ::clock_tree_built 1
read_sdc $sdc

source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

# The top routes on M1 to M7, M8 and M9 carry only the supply. The
# adjustment is the one that cleared the placed tile's overflow.
set_routing_layers -signal $min_signal_layer-M7 -clock $min_clock_layer-M7
set_global_routing_layer_adjustment $min_signal_layer-M7 0.25
# The partitions' north pins stand in the GCell row just under their top
# edge, which lies wholly under the partition obstruction and so has no
# capacity. The register bus and scan links that run along that edge
# overflowed there (956 in a probe), and moving the grid origin did not
# move the row. Global routing may end with overflow in the GCell rows
# within 2 um under a partition's top edge, where the detailed router
# reaches the pins from above (the register bus into u_pchan0 dipped to
# the third row in tile-route-3). Overflow anywhere else stops the stage.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set pin_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $pchan_cell} {
    set box [$inst getBBox]
    lappend pin_rows [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
      [expr {[$box yMax] / double($dbu)}]]
  }
}

utl::teeStringBegin
global_route -allow_congestion -congestion_iterations 3 -congestion_report_file $report_dir/route_congestion.rpt -verbose
set route_log [utl::teeStringEnd]

set overflow [route_overflow $route_log]
set outside 0
set handle [open $report_dir/route_congestion.rpt r]
set congestion [read $handle]
close $handle
foreach {match x1 y1 x2 y2} [regexp -all -inline \
    {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $congestion] {
  set in_row 0
  foreach row $pin_rows {
    lassign $row left right top
    if {$x1 >= $left && $x2 <= $right && $y2 <= $top + 0.01 && $y1 >= $top - 2.0} {
      set in_row 1
    }
  }
  if {!$in_row} {
    incr outside
  }
}
puts "Global route overflow: $overflow, congested GCells outside the partition pin rows: $outside"
if {$overflow > 0 && $outside > 0} {
  error "global route overflow of $overflow outside the partition pin rows, see $report_dir/route_congestion.rpt"
}

estimate_parasitics -global_routing
set handle [open $report_dir/groute_timing.txt w]
puts $handle "Global route overflow: $overflow"
close $handle
report_wns -digits 1 >> $report_dir/groute_timing.txt
report_tns -digits 1 >> $report_dir/groute_timing.txt
report_wns -min -digits 1 >> $report_dir/groute_timing.txt
report_tns -min -digits 1 >> $report_dir/groute_timing.txt
puts [exec cat $report_dir/groute_timing.txt]

write_db $build_dir/groute.odb

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

# TILE_ROUTE_ITERATIONS stops the router early, for a first look at a
# database that still has routing violations
set route_options {}
if {[info exists ::env(TILE_ROUTE_ITERATIONS)]} {
  lappend route_options -droute_end_iter $::env(TILE_ROUTE_ITERATIONS)
}
set_thread_count 8
detailed_route {*}$route_options -output_drc $report_dir/route_drc.rpt -verbose 1
set_thread_count $thread_count

set handle [open $report_dir/route_drc.rpt r]
set markers [regexp -all -line {^violation type:} [read $handle]]
close $handle
puts "Detailed route violations: $markers"

# The kit's technology LEF has no antenna rules, so this is a record and
# not a repair
check_antennas -report_file $report_dir/route_antennas.rpt

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

# Plain fillers only, because decaps added after routing can break
# spacing to the wires
set fill_cells {}
foreach flavour {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $build_dir/route.odb
