# ----------------------------------------------------------------------
# clock_trim.tcl
# Trunk feeds and log clusters levelled by flavour
# ----------------------------------------------------------------------

source flow/common/tile_platform.tcl
source flow/common/extract.tcl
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
read_db $build_dir/route.odb

set ::clock_tree_built 1
read_sdc $sdc
source $kit_dir/setRC.tcl
extract_for_timing $report_dir/clock_trim.spef

# Arrivals without the derates, as the tree and global route stages
# levelled them
unset_timing_derate
report_worst_slack -max > /dev/null

set db         [ord::get_db]
set pchan_late [view_latency [pchan_lib $corner] max]
set clusters   [log_clusters]
set chains     [cluster_chains $clusters]
set rows_before [cluster_rows $clusters $pchan_late]
set gaps_before [cluster_gaps]

# ----------------------------------------------------------------------
# Flavours
# ----------------------------------------------------------------------

# The global route stage sized the chains on global routes, which read
# a cluster's path slower than extraction does, so the clusters land
# early once routed (tile-clock-1). A chain cell's flavour moves it by a
# few picoseconds with the same footprint and pins, so the routed wires
# stay. Each cell, from the front of its chain, takes the flavour that
# brings its chain's gap nearest zero; the clusters go first, since the
# ungated registers and the macros are levelled against the gated ones
# of their own cluster.
set flavours  {SL L R}
set tolerance 2.0

proc flavour_master {master flavour} {
  if {![regexp {^(.*_ASAP7_75t_)[A-Z]+$} $master -> stem]} {
    error "$master is not a kit cell"
  }
  return ${stem}$flavour
}

proc chain_gap {key} {
  sta::delays_invalid
  return [dict get [cluster_gaps] $key]
}

set swapped [dict create]

# The flavour of inst that brings the gap, which the script measures in
# the caller's scope, nearest zero. Returns 1 when the gap was already
# within tolerance and nothing was tried.
proc level_flavour {inst gap_script} {
  global db flavours tolerance swapped
  set original [[$inst getMaster] getName]
  set best     $original
  set best_gap [uplevel 1 $gap_script]
  if {abs($best_gap) < $tolerance} {
    return 1
  }
  foreach flavour $flavours {
    set master [flavour_master $original $flavour]
    if {$master eq $original} {
      continue
    }
    $inst swapMaster [$db findMaster $master]
    set gap [uplevel 1 $gap_script]
    if {abs($gap) < abs($best_gap)} {
      set best     $master
      set best_gap $gap
    }
  }
  $inst swapMaster [$db findMaster $best]
  if {$best ne $original} {
    dict set swapped [$inst getName] $best
  }
  return 0
}

# Partition feeds
#
# The trunk's branches route to different lengths around the channel
# under the notch, and PC0 and PC1 came out 25 to 30 ps after the other
# partitions once routed (run tile-route-6). Each earlier partition's
# feed buffer takes the flavour that brings its clock pin nearest the
# latest one, before the clusters are levelled against their partitions.
proc pchan_arrival {index} {
  sta::delays_invalid
  return [get_property [get_pins u_pchan$index/clk_core] arrival_max_rise]
}

set feed_rows {}
set latest -1e9
for {set index 0} {$index < 8} {incr index} {
  set latest [expr {max($latest, [pchan_arrival $index])}]
}
for {set index 0} {$index < 8} {incr index} {
  set pin    [[[ord::get_db_block] findInst u_pchan$index] findITerm clk_core]
  set feed   [net_driver [$pin getNet]]
  set before [pchan_arrival $index]
  level_flavour $feed {expr {$latest - [pchan_arrival $index]}}
  lappend feed_rows [format "%-10s %-24s %10.1f %10.1f" u_pchan$index [[$feed getMaster] getName] \
    $before [pchan_arrival $index]]
}

# Log clusters
foreach kind {cluster direct far macro} {
  dict for {key chain} $chains {
    if {![string match ${kind}* $key]} {
      continue
    }
    lassign $chain load prefix
    foreach cell [chain_cells $load $prefix] {
      if {[level_flavour $cell [list chain_gap $key]]} {
        break
      }
    }
  }
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

sta::delays_invalid
report_worst_slack -max > /dev/null
set gaps_after [cluster_gaps]
set handle [open $report_dir/clock_trim.txt w]
puts $handle "Log clusters on the routed tile at $corner, extracted, no derate (ps)"
puts $handle ""
puts $handle "Chain cells given another flavour: [dict size $swapped]"
puts $handle ""
puts $handle [format "%-10s %-24s %10s %10s" Partition "Feed" "Pin before" "Pin after"]
foreach row $feed_rows {
  puts $handle $row
}
puts $handle ""
puts $handle [format "%-10s %10s %10s" Chain "Gap before" "Gap after"]
dict for {key gap} $gaps_before {
  puts $handle [format "%-10s %10.1f %10.1f" $key $gap [dict get $gaps_after $key]]
}
foreach label {"Before the trim" "After the trim"} rows [list $rows_before [cluster_rows $clusters $pchan_late]] {
  puts $handle ""
  puts $handle $label
  puts $handle [format "%-8s %6s %9s %9s %9s %9s %9s %9s %9s" Cluster Pins Least Mean Largest Target Gated Direct Macros]
  foreach row $rows {
    puts $handle $row
  }
}
close $handle
puts [exec cat $report_dir/clock_trim.txt]

# Extraction reorders the routed wires of this session's database (run
# route-4), so the swaps go onto a fresh copy of the routed database
set clean [odb::dbDatabase_create]
odb::read_db $clean $build_dir/route.odb
set clean_block [[$clean getChip] getBlock]
dict for {name master} $swapped {
  set inst [$clean_block findInst $name]
  if {$inst eq "NULL"} {
    error "$name is not in the routed database"
  }
  $inst swapMaster [$clean findMaster $master]
}
odb::write_db $clean $build_dir/clock_trim.odb
