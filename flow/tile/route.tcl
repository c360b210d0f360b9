# ----------------------------------------------------------------------
# route.tcl
# Tile detailed routing and fill
# ----------------------------------------------------------------------

source flow/common/tile_platform.tcl
source flow/common/fill.tcl

# The global routes come with the database as its guides
read_db $build_dir/groute.odb
set_routing_layers -signal $min_signal_layer-M7 -clock $min_clock_layer-M7

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

# TILE_ROUTE_ITERATIONS stops the router early, for a first look at a
# database that still has routing violations
set route_options {}
if {[info exists ::env(TILE_ROUTE_ITERATIONS)]} {
  lappend route_options -droute_end_iter $::env(TILE_ROUTE_ITERATIONS)
}
set_thread_count $::env(TILE_ROUTE_THREADS)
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

fill_rows

write_db $build_dir/route.odb
