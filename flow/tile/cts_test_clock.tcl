# ----------------------------------------------------------------------
# cts_test_clock.tcl
# Scan enable and test mode trees, test clock balance
# ----------------------------------------------------------------------

source flow/common/tile_platform.tcl
source flow/tile/clock_chains.tcl
set_thread_count $thread_count

set shift_sdc $::env(TILE_SHIFT_SDC)

# The balance is judged in shift mode at SS, against the partition view
# of the same corner, as the trunk is
suppress_message STA 1212
foreach lib [corner_libs SS $vt_list] {
  read_liberty $lib
}
read_liberty $log_ram_lib
read_liberty [pchan_lib SS shift]
read_db $build_dir/cts_tree.odb

set ::clock_tree_built 1
read_sdc $shift_sdc

source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_signal_layer-M7 -clock $min_clock_layer-M7
estimate_parasitics -placement
unset_timing_derate
report_worst_slack -max > /dev/null

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Output net of a port's buffer, which is the port net's only load
proc buffered_port_net {name} {
  set iterms [[[$::block findBTerm $name] getNet] getITerms]
  if {[llength $iterms] != 1} {
    error "port $name has [llength $iterms] loads, not one port buffer"
  }
  return [output_net [[lindex $iterms 0] getInst]]
}

# insert_buffer appends a number to the names it is given, so the new
# buffer's name is returned
proc add_buffer {cell loads x y name} {
  return [get_full_name [insert_buffer -buffer_cell $cell -load_pins $loads \
    -location [list [microns $x] [microns $y]] -buffer_name $name -net_name ${name}_net]]
}

# ----------------------------------------------------------------------
# Regions and spine
# ----------------------------------------------------------------------

# Each partition's column of the tile is one region of a tree. A spine
# of repeaters runs east and west from the region under the test pins,
# one repeater a region, in the north band just above the partitions.
set pchan_top 0
set region_x  {}
for {set index 0} {$index < 8} {incr index} {
  set box [[$block findInst u_pchan$index] getBBox]
  lappend region_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pchan_top [expr {max($pchan_top, [$box yMax])}]
}
set spine_y [expr {$pchan_top + round(6.0 * $dbu)}]

proc region_of {x} {
  set region 0
  for {set index 1} {$index < 8} {incr index} {
    if {$x > ([lindex $::region_x [expr {$index - 1}]] + [lindex $::region_x $index]) / 2} {
      set region $index
    }
  }
  return $region
}

set pin_box     [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set root_region [region_of [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]

# Groups of at most size points {x y pin}, as few as can be, cut across
# the longer side in proportion to the groups on each side
proc bisect {points size} {
  set count [llength $points]
  if {$count <= $size} {
    return [list $points]
  }
  set groups [expr {($count + $size - 1) / $size}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set points [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set cut [expr {round(double($count) * ($groups / 2) / $groups)}]
  return [concat [bisect [lrange $points 0 [expr {$cut - 1}]] $size] \
                 [bisect [lrange $points $cut end] $size]]
}

proc centroid {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Buffer tree over a net's loads: groups of at most leaf_fanout loads
# get a buffer at their centre, then groups of at most eight buffers,
# level by level, until each region has one node. The regions' nodes
# hang on the spine, which the port buffer drives at the root region.
# Returns the count of buffers.
proc spine_tree {net prefix leaf_fanout leaf_cell branch_cell spine_cell} {
  global spine_y region_x root_region
  set regions [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [pin_center $iterm] x y
    dict lappend regions [region_of $x] [list $x $y [sta_pin $iterm]]
  }
  set count 0
  set nodes [dict create]
  dict for {region points} $regions {
    set level 0
    while {[llength $points] > 1} {
      set next {}
      set fanout [expr {$level ? 8 : $leaf_fanout}]
      set cell   [expr {$level ? $branch_cell : $leaf_cell}]
      foreach group [bisect $points $fanout] {
        lassign [centroid $group] x y
        set buffer [add_buffer $cell [lmap point $group {lindex $point 2}] $x $y \
          ${prefix}_${region}_$level]
        lappend next [list $x $y [get_pins $buffer/A]]
        incr count
      }
      set points $next
      incr level
    }
    dict set nodes $region [lindex $points 0 2]
  }

  # Spine from both ends inward, so that each repeater takes loads still
  # on the net
  set first [tcl::mathfunc::min {*}[dict keys $nodes] $root_region]
  set last  [tcl::mathfunc::max {*}[dict keys $nodes] $root_region]
  set west  {}
  set east  {}
  for {set region $first} {$region <= $last} {incr region} {
    if {$region < $root_region} {
      lappend west $region
    } elseif {$region > $root_region} {
      set east [linsert $east 0 $region]
    }
  }
  set outer [dict create west {} east {}]
  foreach side {west east} {
    foreach region [set $side] {
      set loads [dict get $outer $side]
      if {[dict exists $nodes $region]} {
        lappend loads [dict get $nodes $region]
      }
      set repeater [add_buffer $spine_cell $loads [lindex $region_x $region] $spine_y \
        ${prefix}_spine_$region]
      dict set outer $side [get_pins $repeater/A]
      incr count
    }
  }
  set loads [concat [dict get $outer west] [dict get $outer east]]
  if {[dict exists $nodes $root_region]} {
    lappend loads [dict get $nodes $root_region]
  }
  add_buffer $spine_cell $loads [lindex $region_x $root_region] $spine_y ${prefix}_spine_$root_region
  return [incr count]
}

# Repeaters every span um on the way from a driver to one load pin
proc repeat_to {load_pin from_x from_y prefix cell span} {
  set iterm [sta::sta_to_db_pin $load_pin]
  lassign [pin_center $iterm] to_x to_y
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set stages [expr {int($length / ($span * $::dbu))}]
  set loads $load_pin
  for {set stage $stages} {$stage > 0} {incr stage -1} {
    set x [expr {$from_x + ($to_x - $from_x) * $stage / ($stages + 1)}]
    set y [expr {$from_y + ($to_y - $from_y) * $stage / ($stages + 1)}]
    set repeater [add_buffer $cell $loads $x $y ${prefix}_$stage]
    set loads [get_pins $repeater/A]
  }
  return $stages
}

# ----------------------------------------------------------------------
# Clock muxes and the test clock gate
# ----------------------------------------------------------------------

set core_mux  [net_driver [$block findNet clk_core_root]]
set pclk_mux  [net_driver [$block findNet pclk_root]]
set test_net  [buffered_port_net test_clk]
set mode_net  [buffered_port_net test_mode]
set test_gate     NULL
set mode_inverter NULL
foreach iterm [$mode_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match INV* $master]} {
    set mode_inverter $inst
  } elseif {[lsearch [lmap i [$test_net getITerms] {$i getInst}] $inst] >= 0} {
    set test_gate $inst
  }
}
if {$test_gate eq "NULL" || $mode_inverter eq "NULL"} {
  error "test_mode reaches no test clock gate or no select inverter"
}
puts "Test clock gate [$test_gate getName], select inverter [$mode_inverter getName]"

# ----------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------

# scan_en reaches every scan flop, the log ports' clock gates and the
# partitions' scan_en pins. It is held by case analysis in functional
# mode, and repair in shift mode built it as a chain of buffers.
set scan_net [buffered_port_net scan_en]
set scan_loads [expr {[llength [$scan_net getITerms]] - 1}]
set scan_buffers [spine_tree $scan_net scan_enable 24 BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R]
puts "scan_en: $scan_loads loads, $scan_buffers buffers"

# ----------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------

# The select inverter moves beside the core mux, and its wire to the
# pclk mux gets repeaters. test_mode is constant in both modes'
# constraints, so timing repair never sizes these nets.
lassign [inst_center $core_mux] mux_x mux_y
$mode_inverter setLocation [expr {$mux_x - round(2.0 * $dbu)}] $mux_y
$mode_inverter setPlacementStatus PLACED
set pclk_select {}
foreach iterm [[output_net $mode_inverter] getITerms] {
  if {[$iterm getInst] eq $pclk_mux} {
    set pclk_select [sta_pin $iterm]
  }
}
if {$pclk_select eq ""} {
  error "the select inverter does not reach the pclk mux"
}
set select_repeaters [repeat_to $pclk_select $mux_x $mux_y test_select_repeater BUFx4_ASAP7_75t_R 120.0]
set mode_loads [expr {[llength [$mode_net getITerms]] - 1}]
set mode_buffers [spine_tree $mode_net test_mode 24 BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R]
puts "test_mode: $mode_loads loads, $mode_buffers buffers, $select_repeaters repeaters to the pclk mux"

# ----------------------------------------------------------------------
# Test clock tree spans
# ----------------------------------------------------------------------

# The 258 um from the test tree's centre to each first-level node takes
# a repeater halfway, as the core trunk does
set test_center [get_cells test_clock_center*]
set test_level1 [get_cells test_clock_l1_*]
if {[llength $test_center] != 1 || [llength $test_level1] != 2} {
  error "the test clock tree has [llength $test_center] centres and [llength $test_level1] first-level nodes"
}
lassign [inst_center [sta::sta_to_db_inst $test_center]] center_x center_y
foreach node $test_level1 {
  lassign [inst_center [sta::sta_to_db_inst $node]] x y
  add_buffer BUFx8_ASAP7_75t_L [get_pins [get_full_name $node]/A] [expr {($center_x + $x) / 2}] $y \
    test_clock_repeater
}

# The test clock gate is a small AND beside the core mux. Its branch to
# the pclk mux's repeaters takes a buffer of its own beside the gate, so
# that the gate drives no long wire.
set gate_net [output_net $test_gate]
set pclk_branch {}
foreach iterm [$gate_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && $inst ne $core_mux} {
    lappend pclk_branch [sta_pin $iterm]
  }
}
lassign [inst_center $test_gate] gate_x gate_y
add_buffer BUFx8_ASAP7_75t_L $pclk_branch [expr {$gate_x + round(2.0 * $dbu)}] $gate_y pclk_test_buffer

detailed_placement
estimate_parasitics -placement
report_worst_slack -max > /dev/null

# ----------------------------------------------------------------------
# Registers by clock root
# ----------------------------------------------------------------------

# Clock root of a register: the net behind buffers, inverters and clock
# gates
proc clock_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [$net getName]
    }
  }
}

set core_pins {}
set apb_pins  {}
foreach pin [all_registers -clock test_clk -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  switch [clock_root [$iterm getNet]] {
    clk_core_root { lappend core_pins $pin }
    pclk_root     { lappend apb_pins $pin }
  }
}
set pchan_core_pins [get_pins u_pchan*/clk_core]
set pchan_test_pins [get_pins u_pchan*/test_clk]
puts "Test clock registers: [llength $core_pins] on the core root, [llength $apb_pins] on the pclk root"

# ----------------------------------------------------------------------
# Delay chains ahead of the muxes
# ----------------------------------------------------------------------

# In shift mode every root carries test_clk. The core branch runs
# through the trunk and the cluster trees, while the pclk branch and the
# partitions' test_clk pins are reached more directly. The early side of
# each pair takes the difference as hold cells ahead of its mux, where
# the functional clocks never pass. Inside each partition, test_clk and
# clk_core reach the registers through the same mux and tree, but the
# test_clk pin lies further from the mux. Its pin is matched to the
# shift arrival at the clk_core pin less that difference, which the
# partition's model gives as the gap between the two pins' latest clock
# tree paths (66 ps at SS in run release-4).

proc branch_gap {reference branch {offset 0.0}} {
  estimate_parasitics -placement
  return [expr {[mean_arrival $reference] - [mean_arrival $branch] + $offset}]
}

# The largest cell is added at the front of the chain while the branch
# is early by more than 25 ps, or 15 ps once a chain stands. A last cell
# that overshoots is resized to the size that leaves the smallest gap. No cell is ever
# removed, because that left the parasitics estimate unusable (EST-0104).
proc level_branch {name loads x y reference branch {offset 0.0}} {
  global delay_cells db block
  set gap   [branch_gap $reference $branch $offset]
  set start $gap
  set cells {}
  set front $loads
  while {[llength $cells] < 24} {
    set small [expr {[llength $cells] ? 15.0 : 25.0}]
    if {$gap < $small} {
      break
    }
    set cell [add_buffer [lindex $delay_cells end] $front $x $y $name]
    lappend cells $cell
    set front [get_pins $cell/A]
    set gap [branch_gap $reference $branch $offset]
    if {$gap < 0} {
      set inst [$block findInst $cell]
      set best [list [expr {abs($gap)}] [lindex $delay_cells end]]
      foreach master [lrange $delay_cells 0 end-1] {
        $inst swapMaster [$db findMaster $master]
        set trial [branch_gap $reference $branch $offset]
        if {abs($trial) < [lindex $best 0]} {
          set best [list [expr {abs($trial)}] $master]
        }
      }
      $inst swapMaster [$db findMaster [lindex $best 1]]
      set gap [branch_gap $reference $branch $offset]
      break
    }
  }
  return [list [llength $cells] $start $gap]
}

# The partitions' test_clk pins against their clk_core pins first,
# since a chain ahead of the core mux also moves the core registers.
# Whichever branch is early takes the chain.
set core_test_pin {}
foreach iterm [[output_net $test_gate] getITerms] {
  if {[$iterm getInst] eq $core_mux} {
    set core_test_pin [sta_pin $iterm]
  }
}
if {$core_test_pin eq ""} {
  error "the test clock gate does not reach the core mux"
}
set pchan_test_lead [expr {[view_latency [pchan_lib SS shift] max test_clk] - \
                            [view_latency [pchan_lib SS shift] max clk_core]}]
puts [format "Partition test_clk pin to its registers: %.1f ps longer than from clk_core" $pchan_test_lead]
set chain_results {}
if {[branch_gap $pchan_test_pins $pchan_core_pins $pchan_test_lead] > 0} {
  lassign [inst_center $core_mux] x y
  set result [level_branch core_test_delay $core_test_pin $x $y $pchan_test_pins $pchan_core_pins \
    $pchan_test_lead]
  lappend chain_results [concat [list "core mux test input"] $result]
} else {
  lassign [inst_center [sta::sta_to_db_inst $test_center]] x y
  set result [level_branch pchan_test_delay [get_pins [get_full_name $test_center]/A] $x $y \
    $pchan_core_pins $pchan_test_pins [expr {-$pchan_test_lead}]]
  lappend chain_results [concat [list "partition test_clk pins"] $result]
}

# The pclk mux's test input, behind its repeaters from the gate
set pclk_test_pin {}
foreach iterm [$pclk_mux getITerms] {
  set net [$iterm getNet]
  if {[$iterm isInputSignal] && $net ne "NULL" && [clock_root $net] eq [[output_net $test_gate] getName]} {
    set pclk_test_pin [sta_pin $iterm]
  }
}
if {$pclk_test_pin eq ""} {
  error "no input of the pclk mux is behind the test clock gate"
}
lassign [inst_center $pclk_mux] x y
set result [level_branch pclk_test_delay $pclk_test_pin $x $y $core_pins $apb_pins]
lappend chain_results [concat [list "pclk mux test input"] $result]

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max > /dev/null

proc spread {pins} {
  set values [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [format "%10.1f %10.1f %10.1f" [tcl::mathfunc::min {*}$values] [mean_arrival $pins] \
    [tcl::mathfunc::max {*}$values]]
}

set handle [open $report_dir/cts_test_clock.txt w]
puts $handle "Test clock, scan enable and test mode in shift mode at SS, placement parasitics, no derate (ps)"
puts $handle ""
puts $handle [format "%-34s %8s %10s %10s %10s" Group Pins Least Mean Largest]
puts $handle [format "%-34s %8d %s" "test_clk, core root registers" [llength $core_pins] [spread $core_pins]]
puts $handle [format "%-34s %8d %s" "test_clk, pclk root registers" [llength $apb_pins] [spread $apb_pins]]
puts $handle [format "%-34s %8d %s" "test_clk, partition clk_core pins" [llength $pchan_core_pins] [spread $pchan_core_pins]]
puts $handle [format "%-34s %8d %s" "test_clk, partition test_clk pins" [llength $pchan_test_pins] [spread $pchan_test_pins]]
puts $handle [format "Partition test_clk pins are matched %.1f ps ahead of the clk_core pins (partition model)" $pchan_test_lead]
puts $handle ""
puts $handle [format "%-34s %8s %12s %12s" "Delay chain" Cells "Gap before" "Gap after"]
foreach row $chain_results {
  puts $handle [format "%-34s %8d %12.1f %12.1f" {*}$row]
}
puts $handle ""
puts $handle [format "%-34s %8s %8s" Net Loads Buffers]
puts $handle [format "%-34s %8d %8d" scan_en $scan_loads $scan_buffers]
puts $handle [format "%-34s %8d %8d" test_mode $mode_loads [expr {$mode_buffers + $select_repeaters}]]
close $handle
puts [exec cat $report_dir/cts_test_clock.txt]

# ----------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------

global_connect
write_db $build_dir/cts_test.odb
