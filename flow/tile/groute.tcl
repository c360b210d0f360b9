# ----------------------------------------------------------------------
# groute.tcl
# Tile global route and log cluster levelling on it
# ----------------------------------------------------------------------

source flow/common/tile_platform.tcl
source flow/common/cts_route_overflow.tcl
source flow/tile/clock_chains.tcl
set_thread_count $thread_count

set sdc    $::env(TILE_SDC)
set corner SS

suppress_message STA 1212
foreach lib [corner_libs $corner $vt_list] {
  read_liberty $lib
}
read_liberty $log_ram_lib
read_liberty [pchan_lib $corner]
read_db $build_dir/cts.odb

set ::clock_tree_built 1
read_sdc $sdc

source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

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
set pin_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $pchan_cell} {
    set box [$inst getBBox]
    lappend pin_rows [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
      [expr {[$box yMax] / double($dbu)}]]
  }
}

# Three rip-up rounds left two GCells one track over, on M4 among the
# log cluster nets and on M6 (run tile-route-4), with the layers at 13%
# use. More rounds cost a few minutes.
file delete -force $report_dir/route_congestion.rpt
utl::teeStringBegin
global_route -allow_congestion -congestion_iterations 20 -congestion_report_file $report_dir/route_congestion.rpt -verbose
set route_log [utl::teeStringEnd]

# The router writes its congestion report only where overflow remains
set overflow [route_overflow $route_log]
set outside 0
set congestion ""
if {[file exists $report_dir/route_congestion.rpt]} {
  set handle [open $report_dir/route_congestion.rpt r]
  set congestion [read $handle]
  close $handle
} elseif {$overflow > 0} {
  error "global route overflow of $overflow and no congestion report"
}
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

# ----------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------

# The router takes a net's rule off when the net crosses an edge that
# stays overflowed, and says so only in its log
set trunk_rule [$block findNonDefaultRule clock_trunk]
if {$trunk_rule eq "NULL"} {
  error "the database has no clock_trunk rule"
}
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq $trunk_rule} {
    lappend trunk_nets [$net getName]
  }
}
if {![llength $trunk_nets]} {
  error "no net carries the clock_trunk rule"
}
set removed [route_rule_removals $route_log]
if {[llength $removed]} {
  error "global routing took the rule off [llength $removed] nets: [join $removed { }]"
}
puts "Trunk nets that kept the clock_trunk rule: [llength $trunk_nets] ([join [lsort $trunk_nets] { }])"

# ----------------------------------------------------------------------
# Arrivals on the global routes
# ----------------------------------------------------------------------

estimate_parasitics -global_routing
unset_timing_derate
report_worst_slack -max > /dev/null

# Clusters and their arrivals before levelling
set pchan_late  [view_latency [pchan_lib $corner] max]
set clusters    [log_clusters]
set rows_before [cluster_rows $clusters $pchan_late]
set slack_before [list [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

# ----------------------------------------------------------------------
# Levelling
# ----------------------------------------------------------------------

# The tree stage levelled the clusters on placement estimates, and the
# routed wires moved them up to 85 ps apart (tile-route-3). The same
# chains are resized here on the global routes, to the same references:
# each cluster's ungated registers and macros to its gated registers,
# and the cluster to its partition pin plus the view's late latency.
# Chains only grow and are resized, as at the tree stage. Note that the
# global routes read a cluster's path about 40 ps slower than extraction
# did in tile-clock-1, so the clusters land early once routed.
proc chain_model {sizes} {
  global delay_base delay_step
  return [expr {[llength $sizes] * $delay_base + [tcl::mathop::+ 0 {*}$sizes] * $delay_step}]
}

# A chain that came out too slow can take a plain buffer as size 0,
# which is about 12 ps faster than the smallest hold cell at SS
set delay_fast BUFx2_ASAP7_75t_L

proc cell_size {inst} {
  set master [[$inst getMaster] getName]
  if {$master eq $::delay_fast} {
    return 0
  }
  return [expr {[lsearch $::delay_cells $master] + 1}]
}

proc size_cell {size} {
  if {$size == 0} {
    return $::delay_fast
  }
  return [lindex $::delay_cells [expr {$size - 1}]]
}

proc chain_resize {load prefix sizes} {
  global db delay_cells
  set cells [chain_cells $load $prefix]
  set front [expr {[llength $cells] ? [lindex $cells 0] : $load}]
  lassign [inst_location $front] x y
  for {set cell [llength $cells]} {$cell < [llength $sizes]} {incr cell} {
    # A cell inserted after another chain's cells were resized stops on
    # EST-0104 (inconsistent parasitics state), and one inserted while
    # the parasitics come from the global routes stops the placer with a
    # floating point exception (both seen with the installed OpenROAD).
    # Placement parasitics are loaded first; the loop reads the global
    # routes' parasitics again after each round.
    estimate_parasitics -placement
    set name [get_full_name [insert_buffer -buffer_cell [lindex $delay_cells 0] \
      -load_pins [get_pins [$front getName]/A] -location [list $x $y] \
      -buffer_name ${prefix}_delay -net_name ${prefix}_delay_clk]]
    set front [[ord::get_db_block] findInst $name]
    set cells [linsert $cells 0 $front]
  }
  foreach cell $cells size $sizes {
    $cell swapMaster [$db findMaster [size_cell $size]]
  }
}

proc inst_location {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

set chains [cluster_chains $clusters]

# One step of a hold cell's size moved a cluster by 13 to 17 ps in a
# dry run, so a gap under half a step is left alone. Smaller limits
# made chains swing between two sizes.
set tolerance 7.0
set scale     [dict create]
dict for {key chain} $chains {
  dict set scale $key 1.0
}
# Each cluster is aimed 25 ps after its target. The clusters east of
# the notch landed 25 to 40 ps early once routed (runs tile-clock-1,
# tile-route-5 and tile-route-6), and the trim after routing can only
# move them by their chain cells' flavours.
set route_bias 25.0
proc aimed_gaps {} {
  set gaps [cluster_gaps]
  dict for {key gap} $gaps {
    if {[string match cluster* $key]} {
      dict set gaps $key [expr {$gap + $::route_bias}]
    }
  }
  return $gaps
}

set gaps [aimed_gaps]
for {set round 0} {$round < 4} {incr round} {
  global_route -start_incremental
  set changed [dict create]
  dict for {key chain} $chains {
    lassign $chain load prefix
    set gap [dict get $gaps $key]
    if {abs($gap) < $tolerance} {
      continue
    }
    set old [lmap cell [chain_cells $load $prefix] {cell_size $cell}]
    set want [expr {[chain_model $old] + $gap / [dict get $scale $key]}]
    set new [chain_sizes $want 1.0 [llength $old] 0]
    if {$new ne $old} {
      chain_resize $load $prefix $new
      dict set changed $key [list $old $new $gap]
    }
  }
  detailed_placement
  global_route -end_incremental
  if {![dict size $changed]} {
    break
  }
  estimate_parasitics -global_routing
  report_worst_slack -max > /dev/null
  set gaps [aimed_gaps]
  dict for {key change} $changed {
    lassign $change old new gap
    set model [expr {[chain_model $new] - [chain_model $old]}]
    if {$model != 0} {
      dict set scale $key [expr {min(2.0, max(0.3, ($gap - [dict get $gaps $key]) / $model))}]
    }
    puts [format "Round %d %-10s %-12s to %-12s gap %6.1f to %6.1f ps" $round $key \
      [join $old ,] [join $new ,] $gap [dict get $gaps $key]]
  }
}
# ----------------------------------------------------------------------
# Data slew on the global routes
# ----------------------------------------------------------------------

# The tree stage's design repair works on placement estimates, and one
# scan link that it left whole (net _4175_, from a log lane flop's QN to
# an inverter 69 um away) came out of routing at 0.338 ns of slew at SS
# against 0.32 (run tile-route-13); the global routes read 0.393 ns
# there. A net whose load is over the limit on the global routes gets a
# buffer beside its driver for the loads more than 10 um away. Nets
# that carry no timed signal in this mode (the clock mux select, held
# by case analysis) and clock nets are left alone.
proc slew_violator_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 3
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    } elseif {[regexp {VIOLATED} $line]} {
      error "unparsed slew line: $line"
    }
  }
  return $pins
}

proc pin_location {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  return [inst_location $inst]
}

proc timed_pin {pin} {
  foreach property {arrival_max_rise arrival_max_fall} {
    set arrival [get_property $pin $property]
    if {$arrival ne "" && abs($arrival) < 1e9} {
      return 1
    }
  }
  return 0
}

estimate_parasitics -global_routing
report_worst_slack -max > /dev/null
set slew_buffer  BUFx4_ASAP7_75t_$vt_tag
set slew_nets    [dict create]
set slew_skipped {}
foreach name [slew_violator_pins] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    lappend slew_skipped "$name (a port)"
    continue
  }
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    lappend slew_skipped "$name (no single driver)"
    continue
  }
  if {[get_property $driver is_clock] || ![timed_pin $pin]} {
    lappend slew_skipped "$name (clock or untimed)"
    continue
  }
  dict set slew_nets [get_full_name $net] $driver
}
set slew_before [llength [slew_violator_pins]]
set slew_inserted {}
if {[dict size $slew_nets]} {
  estimate_parasitics -placement
  global_route -start_incremental
  dict for {net_name driver} $slew_nets {
    lassign [pin_location $driver] x0 y0
    set far {}
    foreach load [get_pins -of_objects [get_nets $net_name] -filter "direction==input"] {
      lassign [pin_location $load] x y
      if {abs($x - $x0) + abs($y - $y0) > 10.0} {
        lappend far $load
      }
    }
    if {![llength $far]} {
      set far [get_pins -of_objects [get_nets $net_name] -filter "direction==input"]
    }
    lappend slew_inserted [get_full_name [insert_buffer -buffer_cell $slew_buffer -load_pins $far \
      -location [list $x0 $y0] -buffer_name slew_buffer -net_name slew_net]]
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_worst_slack -max > /dev/null
}
set slew_after [llength [slew_violator_pins]]
puts "Slew on the global routes: $slew_before pins over the limit, [dict size $slew_nets] nets buffered\
  ([join $slew_inserted { }]), $slew_after pins over after; left alone: [join $slew_skipped {, }]"

check_placement -verbose
set slack_after [list [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max > /dev/null

set handle [open $report_dir/groute_clocks.txt w]
puts $handle "clk_core at $corner on global routes, no derate (ps)"
puts $handle ""
puts $handle [format "%-24s %10s %10s" "Trunk tap" Arrival Slew]
set pins {}
for {set index 0} {$index < 8} {incr index} {
  set pin [get_pins u_pchan$index/clk_core]
  lappend pins [get_property $pin arrival_max_rise]
  puts $handle [format "%-24s %10.1f %10.1f" u_pchan$index/clk_core [get_property $pin arrival_max_rise] \
    [get_property $pin slew_max_rise]]
}
puts $handle [format "%-24s %10.1f" "Partition pin spread" [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]]
foreach label {"Before levelling" "After levelling"} rows [list $rows_before [cluster_rows $clusters $pchan_late]] {
  puts $handle ""
  puts $handle $label
  puts $handle [format "%-8s %6s %9s %9s %9s %9s %9s %9s %9s" Cluster Pins Least Mean Largest Target Gated Direct Macros]
  foreach row $rows {
    puts $handle $row
  }
}
set top {}
dict for {index parts} $clusters {
  set top [concat $top [cluster_registers $parts]]
}
lassign [arrival_range $top] least mean largest
puts $handle ""
puts $handle [format "Skew over the log clusters' registers: %.1f ps, largest arrival %.1f ps" \
  [expr {$largest - $least}] $largest]

# Clock pin slew is judged at TT by sign-off. The slow corner's slew is
# larger, so a clean figure here leaves margin.
set slews {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  set slew [get_property $pin slew_max_rise]
  if {$slew ne ""} {
    lappend slews [list [get_full_name $pin] $slew]
  }
}
set slews [lsort -real -decreasing -index 1 $slews]
set over 0
foreach item $slews {
  if {[lindex $item 1] > 60.0} {
    incr over
  }
}
puts $handle [format "Clock pin slew at %s: largest %.1f ps at %s, %d of %d pins over 60 ps" $corner \
  [lindex $slews 0 1] [lindex $slews 0 0] $over [llength $slews]]
close $handle
puts [exec cat $report_dir/groute_clocks.txt]

read_sdc $sdc
estimate_parasitics -global_routing
set handle [open $report_dir/groute_timing.txt w]
puts $handle "Global route overflow: $overflow"
close $handle
report_wns -digits 1 >> $report_dir/groute_timing.txt
report_tns -digits 1 >> $report_dir/groute_timing.txt
report_wns -min -digits 1 >> $report_dir/groute_timing.txt
report_tns -min -digits 1 >> $report_dir/groute_timing.txt
set handle [open $report_dir/groute_timing.txt a]
puts $handle [format "Without the derates, setup and hold WNS / TNS before levelling: %.1f / %.1f, %.1f / %.1f" {*}$slack_before]
puts $handle [format "Without the derates, setup and hold WNS / TNS after levelling:  %.1f / %.1f, %.1f / %.1f" {*}$slack_after]
close $handle
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report_dir/groute_timing.txt
puts [exec cat $report_dir/groute_timing.txt]

write_db $build_dir/groute.odb
