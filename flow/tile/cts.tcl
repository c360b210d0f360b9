# ----------------------------------------------------------------------
# cts.tcl
# Tile clock trunk, log cluster trees and test clock
# ----------------------------------------------------------------------

source flow/common/tile_platform.tcl
set_thread_count $thread_count

set sdc    $::env(TILE_SDC)
set corner SS

# The trunk is built and balanced at the slow corner alone, against the
# partition view of the same corner
suppress_message STA 1212
foreach lib [corner_libs $corner $vt_list] {
  read_liberty $lib
}
read_liberty $log_ram_lib
read_liberty [pchan_lib $corner]
read_db $build_dir/stitch.odb
read_sdc $sdc

source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-M7 -clock $min_clock_layer-M7
set_propagated_clock [all_clocks]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set row   [expr {round($row_height * $dbu)}]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc snap_to_site {x y} {
  global site_width row core dbu
  set site [expr {round($site_width * $dbu)}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row) * $row}]
  return [list $x $y]
}

proc move_inst {inst x y} {
  lassign [snap_to_site $x $y] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc port_net {name} {
  return [[$::block findBTerm $name] getNet]
}

# Only load of a port's net, which is its port buffer
proc port_buffer {name} {
  set iterms [[port_net $name] getITerms]
  if {[llength $iterms] != 1} {
    error "port $name has [llength $iterms] loads, not one port buffer"
  }
  return [[lindex $iterms 0] getInst]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc location_arg {x y} {
  return [list [microns $x] [microns $y]]
}

# insert_buffer appends a number to the names it is given, so the new
# buffer's name is returned
proc add_buffer {cell loads x y name} {
  return [get_full_name [insert_buffer -buffer_cell $cell -load_pins $loads \
    -location [location_arg $x $y] -buffer_name $name -net_name ${name}_clk]]
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Clock pins of the registers that a clock net reaches through buffers
proc register_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      # The tree builder's dummy loads drive nothing
      set next [output_net $inst]
      if {$next ne "NULL"} {
        set pins [concat $pins [register_clock_pins $next]]
      }
    } elseif {![[$inst getMaster] isBlock]} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

# ----------------------------------------------------------------------
# Clock roots beside the clk_core pin
# ----------------------------------------------------------------------

# Placement left the core clock mux near the APB block. The port buffer,
# the mux and its test clock gate move next to the pin, where the trunk
# starts.
set core_root_net [$block findNet clk_core_root]
set core_mux      [net_driver $core_root_net]
set core_buffer   [port_buffer clk_core]
set test_buffer   [port_buffer test_clk]
set test_net      [output_net $test_buffer]
set test_gate     NULL
foreach iterm [$core_mux getITerms] {
  set net [$iterm getNet]
  if {[$iterm isInputSignal] && $net ne "NULL" && $net ne [output_net $core_buffer]} {
    set driver [net_driver $net]
    if {$driver ne "NULL" && [lsearch [lmap i [$test_net getITerms] {$i getInst}] $driver] >= 0} {
      set test_gate $driver
    }
  }
}
if {$test_gate eq "NULL"} {
  error "the clk_core mux has no test clock gate on the test_clk net"
}

set pin_box  [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x    [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y    [$pin_box yMin]
move_inst $core_buffer [expr {$pin_x - 2 * $row}] [expr {$pin_y - 4 * $row}]
move_inst $core_mux    [expr {$pin_x - 2 * $row}] [expr {$pin_y - 6 * $row}]
move_inst $test_gate   [expr {$pin_x + 2 * $row}] [expr {$pin_y - 6 * $row}]
$core_mux swapMaster [$db findMaster AO21x2_ASAP7_75t_L]
puts "Core clock root: [$core_buffer getName], mux [$core_mux getName], test gate [$test_gate getName]"

# ----------------------------------------------------------------------
# Log macro clock pins off the tree
# ----------------------------------------------------------------------

# The macros' clock pins leave clk_core_root and go on buffers of their
# own beside their cluster, which the tree builder is never given, so
# that it builds no separate macro tree.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $log_ram_cell} {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $core_root_net} {
      error "[$inst getName]/$pin is not on clk_core_root"
    }
    $iterm disconnect
    lappend macro_pins $iterm
  }
}
puts "Log macro clock pins disconnected: [llength $macro_pins]"

set macro_clock_pins [dict create]
foreach iterm $macro_pins {
  regexp {^u_log(\d)\.u_lane(\d)\.} [[$iterm getInst] getName] -> index lane
  dict lappend macro_clock_pins $index $iterm
}

# ----------------------------------------------------------------------
# Log clusters
# ----------------------------------------------------------------------

# Every clk_core register of the top belongs to the log cluster of its
# pseudo-channel, or to the nearest cluster when it is not in a log port.
# Each clock gate moves to the centre of its registers.
set cluster_gates   [dict create]
set cluster_direct  [dict create]
set cluster_points  [dict create]
set other_direct    {}
foreach iterm [$core_root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {^u_log(\d)\.} $name -> index]} {
    lappend other_direct $iterm
    continue
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [output_net $inst]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach load [$gated getITerms] {
      if {[$load isInputSignal]} {
        lassign [inst_center [$load getInst]] x y
        incr sum_x $x
        incr sum_y $y
        incr count
        dict lappend cluster_points $index [list $x $y]
      }
    }
    move_inst $inst [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    dict lappend cluster_gates $index $iterm
  } else {
    dict lappend cluster_direct $index $iterm
    dict lappend cluster_points $index [inst_center $inst]
  }
}

set cluster_center [dict create]
for {set index 0} {$index < 8} {incr index} {
  set sum_x 0
  set sum_y 0
  set points [dict get $cluster_points $index]
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  dict set cluster_center $index [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

foreach iterm $other_direct {
  lassign [inst_center [$iterm getInst]] x y
  set nearest 0
  set nearest_distance -1
  dict for {index center} $cluster_center {
    set distance [expr {abs($x - [lindex $center 0]) + abs($y - [lindex $center 1])}]
    if {$nearest_distance < 0 || $distance < $nearest_distance} {
      set nearest $index
      set nearest_distance $distance
    }
  }
  dict lappend cluster_direct $nearest $iterm
}

# Each cluster's ungated registers hang on a direct buffer, whose delay
# chain later brings them level with the gated registers
set cell_strong BUFx12f_ASAP7_75t_L
set cell_tap    BUFx8_ASAP7_75t_L
set cell_delay  BUFx2_ASAP7_75t_L
set direct_buffer [dict create]
set macro_buffers  [dict create]
set log_tap       [dict create]
for {set index 0} {$index < 8} {incr index} {
  lassign [dict get $cluster_center $index] x y
  set direct_pins {}
  foreach iterm [dict get $cluster_direct $index] {
    lappend direct_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  dict set direct_buffer $index [add_buffer $cell_tap $direct_pins $x $y log${index}_direct]
  set loads [list [get_pins [dict get $direct_buffer $index]/A]]

  # Each macro's two clock pins take a strong buffer beside them in the
  # register channel. A clock pin loads 25 fF, so one buffer for a pair
  # of macros left a slew of over 200 ps. The buffers are fed beside the
  # direct registers' buffer and never given to the tree builder.
  dict set macro_buffers $index {}
  set macro_loads [dict create]
  foreach iterm [dict get $macro_clock_pins $index] {
    $iterm connect $core_root_net
    dict lappend macro_loads [[$iterm getInst] getName] $iterm
  }
  dict for {macro iterms} $macro_loads {
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach iterm $iterms {
      set box [$iterm getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend pins [get_pins $macro/[[$iterm getMTerm] getName]]
    }
    set buffer [add_buffer $cell_strong $pins [expr {$sum_x / [llength $iterms]}] \
      [expr {$sum_y / [llength $iterms]}] log${index}_macro_clock]
    dict lappend macro_buffers $index $buffer
    lappend loads [get_pins $buffer/A]
  }
  foreach iterm [dict get $cluster_gates $index] {
    lappend loads [get_pins [[$iterm getInst] getName]/CLK]
  }
  dict set log_tap $index [add_buffer $cell_tap $loads $x $y log${index}_tap]
  puts [format "Log cluster %d: %d direct registers, %d gates, tap at %.1f %.1f um" $index \
    [llength $direct_pins] [llength [dict get $cluster_gates $index]] [microns $x] [microns $y]]
}

# ----------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------

# An H-tree along the strip between the partition row and the log
# macros. Its nodes stand at the midpoints of the partition clock pins,
# pair by pair, so that the eight pins see the same wire. The log taps
# hang on the same third-level nodes as their partitions.
set pchan_top 0
set pin_x_of  [dict create]
for {set index 0} {$index < 8} {incr index} {
  set box [[[$block findInst u_pchan$index] findITerm clk_core] getBBox]
  dict set pin_x_of $index [expr {([$box xMin] + [$box xMax]) / 2}]
  set pchan_top [expr {max($pchan_top, [$box yMax])}]
}
set spine_y [expr {$pchan_top + round(12.0 * $dbu)}]

# The third-level nodes drive the partition pins directly
set tap_inputs {}
for {set index 0} {$index < 8} {incr index} {
  lappend tap_inputs [get_pins [list u_pchan$index/clk_core [dict get $log_tap $index]/A]]
}

set level2 {}
set level2_x {}
for {set pair 0} {$pair < 4} {incr pair} {
  set x [expr {([dict get $pin_x_of [expr {2 * $pair}]] + [dict get $pin_x_of [expr {2 * $pair + 1}]]) / 2}]
  lappend level2_x $x
  set loads [concat {*}[lrange $tap_inputs [expr {2 * $pair}] [expr {2 * $pair + 1}]]]
  lappend level2 [add_buffer $cell_strong $loads $x $spine_y trunk_l2_$pair]
}
set level1 {}
set level1_x {}
for {set half 0} {$half < 2} {incr half} {
  set x [expr {([lindex $level2_x [expr {2 * $half}]] + [lindex $level2_x [expr {2 * $half + 1}]]) / 2}]
  lappend level1_x $x
  set loads [get_pins [list [lindex $level2 [expr {2 * $half}]]/A [lindex $level2 [expr {2 * $half + 1}]]/A]]
  lappend level1 [add_buffer $cell_strong $loads $x $spine_y trunk_l1_$half]
}
set center_x [expr {([lindex $level1_x 0] + [lindex $level1_x 1]) / 2}]
set center [add_buffer $cell_strong [get_pins [list [lindex $level1 0]/A [lindex $level1 1]/A]] \
  $center_x $spine_y trunk_center]

# Double width and spacing on the trunk's own nets, from the mux down
# to the third-level nodes
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
set trunk_nets [list clk_core_root]
foreach buffer [concat $center $level1 $level2] {
  lappend trunk_nets [get_full_name [get_nets -of_objects [get_pins $buffer/Y]]]
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}
puts "Trunk nets on the double rule: [join $trunk_nets { }]"

# ----------------------------------------------------------------------
# Test clock tree
# ----------------------------------------------------------------------

# test_clk reaches the eight partition test clock pins through an H-tree
# of the same shape, so that shift sees the partitions level
set test_loads {}
for {set index 0} {$index < 8} {incr index} {
  lappend test_loads [get_pins u_pchan$index/test_clk]
}
set test_y [expr {$spine_y - 3 * $row}]
set test_level2 {}
for {set pair 0} {$pair < 4} {incr pair} {
  lappend test_level2 [add_buffer $cell_tap [lrange $test_loads [expr {2 * $pair}] [expr {2 * $pair + 1}]] \
    [lindex $level2_x $pair] $test_y test_clock_l2_$pair]
}
set test_level1 {}
for {set half 0} {$half < 2} {incr half} {
  set loads [get_pins [list [lindex $test_level2 [expr {2 * $half}]]/A [lindex $test_level2 [expr {2 * $half + 1}]]/A]]
  lappend test_level1 [add_buffer $cell_tap $loads [lindex $level1_x $half] $test_y test_clock_l1_$half]
}
add_buffer $cell_tap [get_pins [list [lindex $test_level1 0]/A [lindex $test_level1 1]/A]] \
  $center_x $test_y test_clock_center

# The pclk mux takes test_clk from the gate beside the core mux, across
# half the tile, so that wire gets repeaters
set pclk_mux [net_driver [$block findNet pclk_root]]
set gate_net [output_net $test_gate]
set pclk_test_pin ""
foreach iterm [$gate_net getITerms] {
  if {[$iterm getInst] eq $pclk_mux} {
    set pclk_test_pin [get_pins [$pclk_mux getName]/[[$iterm getMTerm] getName]]
  }
}
if {$pclk_test_pin ne ""} {
  lassign [inst_center $pclk_mux] mux_x mux_y
  set stages 3
  set loads $pclk_test_pin
  for {set stage $stages} {$stage > 0} {incr stage -1} {
    set x [expr {$pin_x + ($mux_x - $pin_x) * $stage / ($stages + 1)}]
    set repeater [add_buffer $cell_tap $loads $x $mux_y pclk_test_repeater_$stage]
    set loads [get_pins $repeater/A]
  }
}

detailed_placement

# ----------------------------------------------------------------------
# Cluster trees and the APB tree
# ----------------------------------------------------------------------

set tree_nets [list pclk_root]
for {set index 0} {$index < 8} {incr index} {
  lappend tree_nets [get_full_name [get_nets -of_objects [get_pins [dict get $direct_buffer $index]/Y]]]
  foreach iterm [dict get $cluster_gates $index] {
    lappend tree_nets [[output_net [$iterm getInst]] getName]
  }
}

set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -clk_nets $tree_nets -root_buf $cell_strong -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 30 \
  -apply_ndr none

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------
# Arrivals after the tree
# ----------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
unset_timing_derate
estimate_parasitics -placement
report_worst_slack -max > /dev/null

# ----------------------------------------------------------------------
# Direct registers level with the gated ones
# ----------------------------------------------------------------------

proc gated_pins {index} {
  set pins {}
  foreach iterm [dict get $::cluster_gates $index] {
    set pins [concat $pins [register_clock_pins [output_net [$iterm getInst]]]]
  }
  return $pins
}

proc direct_pins {index} {
  set net [get_nets -of_objects [get_pins [dict get $::direct_buffer $index]/Y]]
  return [register_clock_pins [sta::sta_to_db_net $net]]
}

# Delay chains for all eight clusters at once, since every estimate of
# the parasitics takes seconds. Arguments are dicts by cluster index:
# the pins ahead of which the chain grows, the registers to move and the
# arrival they must reach. The second stage of each chain measures the
# delay of one, the chain is grown to the count that the gap asks for,
# and a last pass adds or removes one stage where that narrows the gap.
proc chain_gaps {targets references} {
  estimate_parasitics -placement
  set gaps {}
  dict for {index pins} $targets {
    dict set gaps $index [expr {[dict get $references $index] - [mean_arrival $pins]}]
  }
  return $gaps
}

# The first stage can drive several buffers apart, so it takes the
# stronger cell
proc chain_grow {name index count} {
  global chain_front chain_stages
  for {set step 0} {$step < $count} {incr step} {
    set stage [llength [dict get $chain_stages $index]]
    set cell [expr {$stage == 0 ? $::cell_tap : $::cell_delay}]
    set buffer [get_full_name [insert_buffer -buffer_cell $cell -load_pins [dict get $chain_front $index] \
      -buffer_name ${name}${index}_delay_$stage -net_name ${name}${index}_delay_net_$stage]]
    dict set chain_front $index [get_pins $buffer/A]
    dict lappend chain_stages $index $buffer
  }
}

proc chain_shrink {index} {
  global chain_front chain_stages chain_loads
  set stages [dict get $chain_stages $index]
  remove_buffers [get_cells [lindex $stages end]]
  set stages [lrange $stages 0 end-1]
  dict set chain_stages $index $stages
  if {[llength $stages]} {
    dict set chain_front $index [get_pins [lindex $stages end]/A]
  } else {
    dict set chain_front $index [dict get $chain_loads $index]
  }
}

proc balance_chains {name loads targets references} {
  global chain_front chain_stages chain_loads
  set chain_loads  $loads
  set chain_front  $loads
  set chain_stages {}
  dict for {index pins} $loads {
    dict set chain_stages $index {}
  }
  set gaps [chain_gaps $targets $references]
  set start $gaps

  # First and second stage
  set active {}
  dict for {index gap} $gaps {
    if {$gap > 0} {
      chain_grow $name $index 1
      lappend active $index
    }
  }
  set first [chain_gaps $targets $references]
  foreach index $active {
    chain_grow $name $index 1
  }
  set second [chain_gaps $targets $references]

  # Grown to the count
  set steps {}
  foreach index $active {
    set step [expr {[dict get $first $index] - [dict get $second $index]}]
    dict set steps $index $step
    if {$step <= 0} {
      continue
    }
    set count [expr {int(round([dict get $second $index] / $step))}]
    if {$count > 0} {
      chain_grow $name $index [expr {min($count, 30)}]
    }
    for {} {$count < 0 && [llength [dict get $chain_stages $index]] > 0} {incr count} {
      chain_shrink $index
    }
  }
  set gaps [chain_gaps $targets $references]

  # One stage more or less
  set changed 0
  foreach index $active {
    set step [dict get $steps $index]
    set gap  [dict get $gaps $index]
    if {$step > 0 && $gap > $step / 2} {
      chain_grow $name $index 1
      incr changed
    } elseif {$step > 0 && $gap < -$step / 2 && [llength [dict get $chain_stages $index]] > 0} {
      chain_shrink $index
      incr changed
    }
  }
  if {$changed} {
    set gaps [chain_gaps $targets $references]
  }

  set result {}
  dict for {index gap} $gaps {
    dict set result $index [list [llength [dict get $chain_stages $index]] [dict get $start $index] $gap]
  }
  return $result
}

set loads      {}
set targets    {}
set references {}
for {set index 0} {$index < 8} {incr index} {
  set pins [get_pins [dict get $direct_buffer $index]/A]
  foreach buffer [dict get $macro_buffers $index] {
    lappend pins [get_pins $buffer/A]
  }
  dict set loads      $index $pins
  dict set targets    $index [direct_pins $index]
  dict set references $index [mean_arrival [gated_pins $index]]
}
dict for {index result} [balance_chains log_direct $loads $targets $references] {
  lassign $result stages before after
  puts [format "Log cluster %d direct registers: %d delay stages, %.1f ps from the gated mean, %.1f before" \
    $index $stages $after $before]
}
detailed_placement

# ----------------------------------------------------------------------
# Clusters level with the partitions' registers
# ----------------------------------------------------------------------

# The partition view gives the latency from its clk_core pin to its
# registers as clock tree path arcs. The late rising one is the target.
proc view_latency {lib_file} {
  set handle [open $lib_file r]
  set text [read $handle]
  close $handle
  set start [string first {pin("clk_core")} $text]
  if {$start < 0} {
    error "$lib_file has no clk_core pin"
  }
  set text [string range $text $start end]
  if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"\)} \
          $text -> latency]} {
    error "$lib_file gives no max_clock_tree_path on clk_core"
  }
  return $latency
}
set pchan_latency [view_latency [pchan_lib $corner]]
puts [format "Partition clk_core latency from the %s view: %.1f ps" $corner $pchan_latency]

proc cluster_pins {index} {
  return [concat [gated_pins $index] [direct_pins $index]]
}

# Trunk taps ahead of the cluster delay
estimate_parasitics -placement
set tap_arrivals {}
for {set index 0} {$index < 8} {incr index} {
  foreach pin [list u_pchan$index/clk_core [dict get $log_tap $index]/A] {
    lappend tap_arrivals $pin [get_property [get_pins $pin] arrival_max_rise]
  }
}

set loads      {}
set targets    {}
set references {}
for {set index 0} {$index < 8} {incr index} {
  dict set loads      $index [get_pins [dict get $log_tap $index]/A]
  dict set targets    $index [cluster_pins $index]
  dict set references $index [expr {[get_property [get_pins u_pchan$index/clk_core] arrival_max_rise] + $pchan_latency}]
}
dict for {index result} [balance_chains log_cluster $loads $targets $references] {
  lassign $result stages before after
  puts [format "Log cluster %d: %d delay stages, %.1f ps from the partition's registers, %.1f before" \
    $index $stages $after $before]
}
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------
# Trunk report
# ----------------------------------------------------------------------

estimate_parasitics -placement
set handle [open $report_dir/cts_trunk.txt w]
puts $handle "clk_core trunk at $corner, placement parasitics, no derate (ps)"
puts $handle ""
puts $handle [format "%-24s %10s" "Trunk tap" Arrival]
set taps {}
foreach {pin arrival} $tap_arrivals {
  lappend taps $arrival
  puts $handle [format "%-24s %10.1f" $pin $arrival]
}
puts $handle [format "%-24s %10.1f" "Tap skew" [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]]
puts $handle ""
puts $handle [format "%-10s %8s %10s %10s %10s %10s" Cluster Pins Least Mean Largest Target]
for {set index 0} {$index < 8} {incr index} {
  set values {}
  foreach pin [cluster_pins $index] {
    lappend values [get_property $pin arrival_max_rise]
  }
  set target [expr {[get_property [get_pins u_pchan$index/clk_core] arrival_max_rise] + $pchan_latency}]
  puts $handle [format "%-10s %8d %10.1f %10.1f %10.1f %10.1f" log$index [llength $values] \
    [tcl::mathfunc::min {*}$values] [mean_arrival [cluster_pins $index]] [tcl::mathfunc::max {*}$values] $target]
}
close $handle
puts [exec cat $report_dir/cts_trunk.txt]

# ----------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------

global_connect
write_db $build_dir/cts_tree.odb
