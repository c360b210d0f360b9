# ----------------------------------------------------------------------
# route.tcl
# Partition global and detailed routing and fill
# ----------------------------------------------------------------------

source flow/common/platform.tcl
source flow/common/fill.tcl
source flow/common/vt.tcl
source flow/common/cts_route_overflow.tcl
set_thread_count 4

set out_dir $::env(PCHAN_BUILD)
set rpt_dir $out_dir/reports
set sdc     $::env(PCHAN_SDC)

suppress_message STA 1212
foreach lib [corner_libs SS $vt_list] {
  read_liberty $lib
}
read_db $out_dir/cts.odb

set ::clock_tree_built 1
read_sdc $sdc

source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

# The partition's top layer is M6, where its supply pins and straps are
set_routing_layers -signal $min_signal_layer-M6 -clock $min_clock_layer-M6

# A quarter of each layer is kept back, as the detailed router needs room
# for pin access that the global router does not see
set_global_routing_layer_adjustment $min_signal_layer-M6 0.25
utl::teeStringBegin
global_route -congestion_report_file $rpt_dir/route_congestion.rpt -verbose
set route_log [utl::teeStringEnd]

# Detailed routing starts only from a global route without overflow
set overflow [route_overflow $route_log]
puts "Global route overflow: $overflow"
if {$overflow > 0} {
  error "global route overflow of $overflow, see $rpt_dir/route_congestion.rpt"
}

estimate_parasitics -global_routing
report_wns -digits 1
report_tns -digits 1
report_wns -min -digits 1

write_db $out_dir/groute.odb

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

# PCHAN_ROUTE_ITERATIONS stops the router early, for a first look at
# timing on a database that still has routing violations
set route_options {}
if {[info exists ::env(PCHAN_ROUTE_ITERATIONS)]} {
  lappend route_options -droute_end_iter $::env(PCHAN_ROUTE_ITERATIONS)
}
set_thread_count 8
detailed_route {*}$route_options -output_drc $rpt_dir/route_drc.rpt -verbose 1

set handle [open $rpt_dir/route_drc.rpt r]
set markers [regexp -all -line {^violation type:} [read $handle]]
close $handle
puts "Detailed route violations: $markers"

# The kit's technology LEF has no antenna rules, so this is a record and
# not a repair.
check_antennas -report_file $rpt_dir/route_antennas.rpt

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

fill_rows

write_db $out_dir/route.odb
