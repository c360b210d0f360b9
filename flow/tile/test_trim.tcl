# ----------------------------------------------------------------------
# test_trim.tcl
# Partitions' test_clk pins levelled on the routed wires, shift mode
# ----------------------------------------------------------------------

# The test clock balance (cts_test_clock.tcl) matches each partition's
# test_clk pin to the shift arrival at its clk_core pin less the
# partition's own test_clk lead, on placement parasitics. On the routed
# wires of run tile-route-22 the test branch to the partitions came out
# about 105 ps faster than that estimate and the core branch 36 ps
# faster, so that the test_clk pins ran 44 to 84 ps early, and shift
# mode missed hold by up to 56.8 ps at SS on 1,139 partition outputs
# into the log lanes. Each partition's test_clk pin now takes a chain of
# hold cells beside it, sized on the extracted wires.
#
# Two sessions (TILE_TEST_TRIM_STEP): plan sizes each chain in the timer
# on the extracted wires of the ECO stage's database; apply puts the
# chains into a fresh copy of that database, routes their nets, and
# reads the result on new extraction. Extraction reorders the routed
# wires, so the database is written before it.

source flow/common/tile_platform.tcl
source flow/common/extract.tcl
source flow/common/fill.tcl
source flow/tile/clock_chains.tcl
set_thread_count $thread_count

set step        $::env(TILE_TEST_TRIM_STEP)
set sdc         $::env(TILE_SHIFT_SDC)
set trim_input  $build_dir/eco_func.odb
set trim_output $build_dir/test_trim.odb
set plan_file   $report_dir/test_trim_plan.txt
set trim_report $report_dir/test_trim.txt

# A partition whose pin is early by less than this keeps its pin as it is
set least_need 8.0

suppress_message STA 1212
foreach lib [corner_libs SS $vt_list] {
  read_liberty $lib
}
read_liberty $log_ram_lib
set shift_lib [pchan_lib SS shift]
read_liberty $shift_lib

proc arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

# Arrivals at SS in shift mode without the derates, as the tree stage
# balanced them, on the database's extracted wires
proc read_timing {spef} {
  global sdc kit_dir
  set ::clock_tree_built 1
  read_sdc $sdc
  source $kit_dir/setRC.tcl
  extract_for_timing $spef
  unset_timing_derate
  report_worst_slack -max > /dev/null
}

# Each partition's test_clk lead (view) and how early its test_clk pin is
# against its clk_core pin less that lead: one row a partition
proc pin_rows {} {
  global shift_lib
  set lead [expr {[view_latency $shift_lib max test_clk] - [view_latency $shift_lib max clk_core]}]
  set rows {}
  for {set index 0} {$index < 8} {incr index} {
    set core [arrival u_pchan$index/clk_core]
    set test [arrival u_pchan$index/test_clk]
    lappend rows [list $index $core $test $lead [expr {$core - $test - $lead}]]
  }
  return $rows
}

proc pin_location {index} {
  set box [[[ord::get_db_block] findInst u_pchan$index] findITerm test_clk]
  set box [$box getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A chain of the given masters from its front to the partition pin
proc add_chain {index masters} {
  set front [get_pins u_pchan$index/test_clk]
  set cells {}
  set count [llength $masters]
  for {set cell [expr {$count - 1}]} {$cell >= 0} {incr cell -1} {
    set name test_trim${index}_$cell
    set name [get_full_name [insert_buffer -buffer_cell [lindex $masters $cell] -load_pins $front \
      -location [pin_location $index] -buffer_name $name -net_name ${name}_net]]
    set front [get_pins $name/A]
    set cells [linsert $cells 0 $name]
  }
  return $cells
}

proc table_row {row} {
  lassign $row index core test lead need
  return [format "u_pchan%d %10.1f %10.1f %10.1f %10.1f" $index $core $test $lead $need]
}
set table_head [format "%-8s %10s %10s %10s %10s" Pin clk_core test_clk Lead Early]

# ----------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------

if {$step eq "plan"} {
  read_db $trim_input
  read_timing $report_dir/test_trim_before.spef
  set db [ord::get_db]
  set before [pin_rows]

  # The chain's own delay is read from its front to the pin, since the
  # net ahead of it loses its extracted wire once its load changes. Every
  # size of each cell is tried, at the count that the largest cell needs.
  set plan {}
  foreach row $before {
    lassign $row index core test lead need
    if {$need < $least_need} {
      continue
    }
    set largest [lindex $delay_cells end]
    set count   [expr {max(1, int(ceil($need / 60.0)))}]
    set cells   [add_chain $index [lrepeat $count $largest]]
    set best    {}
    set combos  {{}}
    for {set cell 0} {$cell < $count} {incr cell} {
      set next {}
      foreach combo $combos {
        foreach master $delay_cells {
          lappend next [concat $combo [list $master]]
        }
      }
      set combos $next
    }
    foreach combo $combos {
      foreach cell $cells master $combo {
        [[ord::get_db_block] findInst $cell] swapMaster [$db findMaster $master]
      }
      sta::delays_invalid
      set delay [expr {[arrival u_pchan$index/test_clk] - [arrival [lindex $cells 0]/A]}]
      set miss  [expr {abs($delay - $need)}]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $delay $combo]
      }
    }
    lassign $best miss delay combo
    foreach cell $cells master $combo {
      [[ord::get_db_block] findInst $cell] swapMaster [$db findMaster $master]
    }
    sta::delays_invalid
    lappend plan [list $index $delay $combo]
  }

  set handle [open $plan_file w]
  puts $handle "# Hold cell chains ahead of the partitions' test_clk pins (flow/tile/test_trim.tcl)"
  puts $handle "# partition, chain delay at SS in ps, masters from the front"
  foreach entry $plan {
    lassign $entry index delay combo
    puts $handle [format "%d %.1f %s" $index $delay $combo]
  }
  close $handle

  set handle [open $trim_report w]
  puts $handle "Partitions' test_clk pins in shift mode at SS, extracted, no derate (ps)"
  puts $handle ""
  puts $handle "Before, on the wires of the functional ECO stage"
  puts $handle $table_head
  foreach row $before {
    puts $handle [table_row $row]
  }
  puts $handle ""
  puts $handle [format "%-8s %10s %10s  %s" Pin Early Chain Cells]
  foreach row $before {
    lassign $row index core test lead need
    set entry [lsearch -inline -index 0 $plan $index]
    if {$entry eq ""} {
      puts $handle [format "u_pchan%d %10.1f %10s  %s" $index $need - none]
    } else {
      puts $handle [format "u_pchan%d %10.1f %10.1f  %s" $index $need [lindex $entry 1] [lindex $entry 2]]
    }
  }
  close $handle
  puts [exec cat $trim_report]
  exit
}

# ----------------------------------------------------------------------
# Apply
# ----------------------------------------------------------------------

if {$step ne "apply"} {
  error "TILE_TEST_TRIM_STEP is '$step', not plan or apply"
}

read_db $trim_input
set db    [ord::get_db]
set block [ord::get_db_block]

set plan {}
set handle [open $plan_file r]
foreach line [split [read $handle] \n] {
  if {[string trim $line] eq "" || [string match #* $line]} {
    continue
  }
  set index [lindex $line 0]
  set combo [lrange $line 2 end]
  foreach master $combo {
    if {[$db findMaster $master] eq "NULL"} {
      error "test_trim: unknown master in '$line'"
    }
  }
  lappend plan [list $index $combo]
}
close $handle

# Only the new cells move: every other cell is locked while they are
# legalized, and given its status back after
remove_fillers
set_routing_layers -signal $min_signal_layer-M7 -clock $min_clock_layer-M7
global_route -start_incremental

set touched [dict create]
foreach entry $plan {
  lassign $entry index combo
  set net [[[$block findInst u_pchan$index] findITerm test_clk] getNet]
  dict set touched [$net getName] 1
  foreach cell [add_chain $index $combo] {
    foreach iterm [[$block findInst $cell] getITerms] {
      set cell_net [$iterm getNet]
      if {$cell_net ne "NULL" && [$cell_net getSigType] eq "SIGNAL"} {
        dict set touched [$cell_net getName] 1
      }
    }
  }
}

set status [dict create]
foreach inst [$block getInsts] {
  if {[string match test_trim* [$inst getName]]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set status [$inst getName] PLACED
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name placed} $status {
  [$block findInst $name] setPlacementStatus $placed
}
check_placement -verbose

dict for {name -} $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# Every other net keeps its wires: its guides are cleared, as in the
# read trim stage
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]]} {
    $net clearGuides
  }
}
set_thread_count $::env(TILE_ROUTE_THREADS)
detailed_route -output_drc $report_dir/test_trim_drc.rpt -verbose 1
set_thread_count $thread_count

set handle [open $report_dir/test_trim_drc.rpt r]
set markers [regexp -all -line {^violation type:} [read $handle]]
close $handle
if {$markers > 0} {
  error "test_trim: $markers router markers after routing the chains"
}

fill_rows
write_db $trim_output

# The result on new extraction of the written database
read_timing $report_dir/test_trim_after.spef
set after [pin_rows]
set handle [open $trim_report a]
puts $handle ""
puts $handle "After, on the routed chains: [dict size $touched] nets routed again, 0 router markers"
puts $handle $table_head
foreach row $after {
  puts $handle [table_row $row]
}
close $handle
puts [exec cat $trim_report]
