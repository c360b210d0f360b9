# ----------------------------------------------------------------------
# test_level.tcl
# Test clock chains levelled by flavour on the routed wires, shift mode
# ----------------------------------------------------------------------

# The test trim stage sizes its chains in the timer before their nets
# are routed. Once routed, the partitions' test_clk pins came out 1.6 to
# 12.1 ps late and 5.8 ps early against their target (run tile-route-23).
# The pclk root's test branch, a repeater chain of the same kind as the
# partitions' and levelled by the tree stage on placement parasitics,
# came out 48.7 ps ahead of the core root's registers once routed, and
# shift mode missed hold by 9.9 ps at SS on the APB request
# synchronizer, which the pclk root launches and the core root
# captures. Each chain cell, from the front of its chain, takes the
# flavour that brings the chain's gap nearest zero. A flavour keeps the
# footprint and pins, so the routed wires stay, as in the clock trim
# stage.

source flow/common/tile_platform.tcl
source flow/common/extract.tcl
source flow/tile/clock_chains.tcl
set_thread_count $thread_count

set sdc          $::env(TILE_SHIFT_SDC)
set level_input  $build_dir/test_trim.odb
set level_output $build_dir/test_level.odb
set level_report $report_dir/test_level.txt
set flavours     {SL L R}
set tolerance    2.0

suppress_message STA 1212
foreach lib [corner_libs SS $vt_list] {
  read_liberty $lib
}
read_liberty $log_ram_lib
set shift_lib [pchan_lib SS shift]
read_liberty $shift_lib
read_db $level_input
set db    [ord::get_db]
set block [ord::get_db_block]

# Arrivals at SS in shift mode without the derates, as the tree stage
# balanced them
set ::clock_tree_built 1
read_sdc $sdc
source $kit_dir/setRC.tcl
extract_for_timing $report_dir/test_level.spef
unset_timing_derate
report_worst_slack -max > /dev/null

# Register clock pins below a clock net, through buffers, hold cells,
# inverters and clock gates; partitions and macros aside
proc tree_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[regexp {^(BUF|INV|HB|CKINV)} $master] ||
        ([regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK")} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        set pins [concat $pins [tree_registers $next]]
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins [get_pins [$inst getName]/CLK]
    }
  }
  return $pins
}

# Cells of a chain, from its front, found by walking back from its load
# while the driver's name has the chain's prefix
proc chain_from_load {iterm prefix} {
  set cells {}
  set driver [net_driver [$iterm getNet]]
  while {$driver ne "NULL" && [string match ${prefix}* [$driver getName]]} {
    set cells [linsert $cells 0 $driver]
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
  return $cells
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# The partition's test_clk lead over its clk_core pin, from its model at
# the pins' slews, read again before and after the flavours
proc partition_lead {} {
  global shift_lib
  return [expr {[view_latency $shift_lib max test_clk] - [view_latency $shift_lib max clk_core]}]
}

set core_registers [tree_registers [$block findNet clk_core_root]]
set pclk_registers [tree_registers [$block findNet pclk_root]]
puts "Registers: [llength $core_registers] on the core root, [llength $pclk_registers] on the pclk root"

# Each chain: key, cells from the front, and the script that reads its
# gap (positive where the chain's load is early)
set chains {}
for {set index 0} {$index < 8} {incr index} {
  set pin [[$block findInst u_pchan$index] findITerm test_clk]
  lappend chains [list u_pchan$index [chain_from_load $pin test_trim] \
    [list apply {{index} {
      expr {[arrival [get_pins u_pchan$index/clk_core]] - [arrival [get_pins u_pchan$index/test_clk]] - $::lead}
    }} $index]]
}
set pclk_mux [net_driver [$block findNet pclk_root]]
set pclk_cells {}
foreach iterm [$pclk_mux getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
    set cells [chain_from_load $iterm pclk_test_delay]
    if {[llength $cells]} {
      set pclk_cells $cells
    }
  }
}
if {![llength $pclk_cells]} {
  error "test_level: no pclk_test_delay chain ahead of the pclk mux"
}
lappend chains [list "pclk root" $pclk_cells \
  {expr {[mean_arrival $::core_registers] - [mean_arrival $::pclk_registers]}}]

proc chain_gap {script} {
  sta::delays_invalid
  return [uplevel #0 $script]
}

set lead_before [partition_lead]
set lead $lead_before
set gaps_before [dict create]
foreach chain $chains {
  lassign $chain key cells script
  dict set gaps_before $key [chain_gap $script]
}

# ----------------------------------------------------------------------
# Flavours
# ----------------------------------------------------------------------

proc flavour_master {master flavour} {
  if {![regexp {^(.*_ASAP7_75t_)[A-Z]+$} $master -> stem]} {
    error "$master is not a kit cell"
  }
  return ${stem}$flavour
}

set swapped [dict create]
foreach chain $chains {
  lassign $chain key cells script
  foreach inst $cells {
    set original [[$inst getMaster] getName]
    set best     $original
    set best_gap [chain_gap $script]
    if {abs($best_gap) < $tolerance} {
      break
    }
    foreach flavour $flavours {
      set master [flavour_master $original $flavour]
      if {$master eq $original} {
        continue
      }
      $inst swapMaster [$db findMaster $master]
      set gap [chain_gap $script]
      if {abs($gap) < abs($best_gap)} {
        set best     $master
        set best_gap $gap
      }
    }
    $inst swapMaster [$db findMaster $best]
    if {$best ne $original} {
      dict set swapped [$inst getName] $best
    }
  }
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

sta::delays_invalid
report_worst_slack -max > /dev/null
set lead [partition_lead]
set handle [open $level_report w]
puts $handle "Test clock chains in shift mode at SS, extracted, no derate (ps)"
puts $handle ""
puts $handle "Chain cells given another flavour: [dict size $swapped]"
puts $handle [format "Partition test_clk lead from the model at the pins' slews: %.1f before, %.1f after" $lead_before $lead]
puts $handle ""
puts $handle [format "%-10s %10s %10s  %s" Chain "Gap before" "Gap after" Cells]
foreach chain $chains {
  lassign $chain key cells script
  puts $handle [format "%-10s %10.1f %10.1f  %s" $key [dict get $gaps_before $key] [chain_gap $script] \
    [lmap inst $cells {[$inst getMaster] getName}]]
}
puts $handle ""
puts $handle "Gap: the clk_core pin's arrival less the test_clk pin's and the lead, or the mean"
puts $handle "arrival of the core root's registers less the pclk root's; positive where early"
close $handle
puts [exec cat $level_report]

# Extraction reorders the routed wires of this session's database, so
# the flavours go onto a fresh copy of the test trim stage's database
set clean [odb::dbDatabase_create]
odb::read_db $clean $level_input
set clean_block [[$clean getChip] getBlock]
dict for {name master} $swapped {
  set inst [$clean_block findInst $name]
  if {$inst eq "NULL"} {
    error "$name is not in $level_input"
  }
  $inst swapMaster [$clean findMaster $master]
}
odb::write_db $clean $level_output
