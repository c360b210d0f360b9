# ----------------------------------------------------------------------
# cts.tcl
# Tile clock trunk, log cluster trees and test clock
# ----------------------------------------------------------------------

source flow/common/tile_platform.tcl
source flow/tile/clock_chains.tcl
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

proc location_arg {x y} {
  return [list [microns $x] [microns $y]]
}

# insert_buffer appends a number to the names it is given, so the new
# buffer's name is returned
proc add_buffer {cell loads x y name} {
  return [get_full_name [insert_buffer -buffer_cell $cell -load_pins $loads \
    -location [location_arg $x $y] -buffer_name $name -net_name ${name}_clk]]
}

# ----------------------------------------------------------------------
# Spine along the partition row
# ----------------------------------------------------------------------

# The trunk is an H-tree on a spine 12 um above the partitions' clock
# pins. Its nodes stand at the midpoints of the pins, pair by pair, so
# that every pin sees the same wire.
set pchan_top 0
set pin_x_of  [dict create]
for {set index 0} {$index < 8} {incr index} {
  set box [[[$block findInst u_pchan$index] findITerm clk_core] getBBox]
  dict set pin_x_of $index [expr {([$box xMin] + [$box xMax]) / 2}]
  set pchan_top [expr {max($pchan_top, [$box yMax])}]
}
set spine_y [expr {$pchan_top + round(12.0 * $dbu)}]

set level2_x {}
for {set pair 0} {$pair < 4} {incr pair} {
  lappend level2_x [expr {([dict get $pin_x_of [expr {2 * $pair}]] + [dict get $pin_x_of [expr {2 * $pair + 1}]]) / 2}]
}
set level1_x {}
for {set half 0} {$half < 2} {incr half} {
  lappend level1_x [expr {([lindex $level2_x [expr {2 * $half}]] + [lindex $level2_x [expr {2 * $half + 1}]]) / 2}]
}
set center_x [expr {([lindex $level1_x 0] + [lindex $level1_x 1]) / 2}]

# ----------------------------------------------------------------------
# Clock roots
# ----------------------------------------------------------------------

# The port buffer stays beside the clk_core pin and is made strong
# enough to drive the 80 um down to the spine. The mux and its test
# clock gate move to the spine's centre, beside the trunk's first
# buffer, so that the weak mux drives no long wire. The trunk's cells
# are SLVT, which took 46 ps off the 355 ps to the partition pins at SS.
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

set cell_strong BUFx16f_ASAP7_75t_SL
set cell_repeat BUFx12f_ASAP7_75t_SL
set pin_box  [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x    [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y    [$pin_box yMin]
move_inst $core_buffer [expr {$pin_x - 2 * $row}] [expr {$pin_y - 4 * $row}]
move_inst $core_mux    $center_x                  [expr {$spine_y + 3 * $row}]
move_inst $test_gate   [expr {$center_x + 8 * $row}] [expr {$spine_y + 3 * $row}]
$core_buffer swapMaster [$db findMaster $cell_strong]
$core_mux swapMaster [$db findMaster AO21x2_ASAP7_75t_SL]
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

# Registers that stand far from every cluster, such as PC0's register
# bus stage held beside its pins, form a far group of their nearest
# cluster with a buffer of their own at their centre. On the cluster's
# direct buffer they hung on one 44.7 fF wire from the cluster, 74 ps
# after the mean at SS (tile-route-7), which set the tile's flat skew
# and a 26.8 ps hold miss at FF on scan links into the cluster.
set far_distance [expr {round(40 * $dbu)}]
set cluster_far  [dict create]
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
  if {$nearest_distance > $far_distance} {
    dict lappend cluster_far $nearest $iterm
  } else {
    dict lappend cluster_direct $nearest $iterm
  }
}

# Each cluster's ungated registers hang on a direct buffer, whose delay
# chain later brings them level with the gated registers. The direct
# buffer is a cell that the tree builder does not use itself, because it
# takes a net driven by one of its own buffers as built and leaves it.
set cell_macro  BUFx12f_ASAP7_75t_L
set cell_tap    BUFx8_ASAP7_75t_L
set cell_direct BUFx10_ASAP7_75t_L
set direct_buffer [dict create]
set far_buffer    [dict create]

# Far registers in groups by place, from west to east: each joins the
# first group that stays within far_diameter (width plus height) with
# it. Returns a list of {box iterms}.
set far_diameter [expr {round(30 * $dbu)}]
proc far_groups {iterms} {
  set placed {}
  foreach iterm $iterms {
    lappend placed [list {*}[inst_center [$iterm getInst]] $iterm]
  }
  set groups {}
  foreach item [lsort -integer -index 0 $placed] {
    lassign $item x y iterm
    set joined 0
    for {set k 0} {$k < [llength $groups]} {incr k} {
      lassign [lindex $groups $k] box members
      lassign $box x0 y0 x1 y1
      set grown [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
      lassign $grown x0 y0 x1 y1
      if {$x1 - $x0 + $y1 - $y0 <= $::far_diameter} {
        lset groups $k [list $grown [concat $members [list $iterm]]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list [list $x $y $x $y] [list $iterm]]
    }
  }
  return $groups
}
set macro_buffers  [dict create]
set log_tap       [dict create]
for {set index 0} {$index < 8} {incr index} {
  lassign [dict get $cluster_center $index] x y
  set direct_pins {}
  foreach iterm [dict get $cluster_direct $index] {
    lappend direct_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  dict set direct_buffer $index [add_buffer $cell_direct $direct_pins $x $y log${index}_direct]
  set loads [list [get_pins [dict get $direct_buffer $index]/A]]

  # Each far group's buffer stands at the group's centre. The registers
  # are grouped by place, no group wider than the tree builder's leaf
  # diameter, so that no group brings back the long leaf that it
  # replaces.
  dict set far_buffer $index {}
  set far_loads {}
  foreach group [far_groups [expr {[dict exists $cluster_far $index] ? [dict get $cluster_far $index] : {}}]] {
    lassign $group box iterms
    lassign $box far_x0 far_y0 far_x1 far_y1
    set far_pins [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    set k [dict size [dict get $far_buffer $index]]
    set far_x [expr {($far_x0 + $far_x1) / 2}]
    set far_y [expr {($far_y0 + $far_y1) / 2}]
    set buffer [add_buffer $cell_direct $far_pins $far_x $far_y log${index}_far${k}_]
    dict set far_buffer $index $k $buffer
    lappend far_loads [get_pins $buffer/A]
    puts [format "Log cluster %d: far group %d of %d registers within %.1f x %.1f um around %.1f %.1f um" \
      $index $k [llength $far_pins] [microns [expr {$far_x1 - $far_x0}]] [microns [expr {$far_y1 - $far_y0}]] \
      [microns $far_x] [microns $far_y]]
  }

  # The wires to the far groups hang on a feed buffer beside the tap.
  # On the tap itself, PC0's register bus group 157 um away gave the tap
  # net 56 fF and 91 ps of slew at SS, which slowed both of log cluster
  # 0's gates and left the cluster 47 ps after its target (tile-route-9).
  if {[llength $far_loads]} {
    lappend loads [get_pins [add_buffer BUFx12f_ASAP7_75t_SL $far_loads $x $y log${index}_remote_feed]/A]
  }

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
    set buffer [add_buffer $cell_macro $pins [expr {$sum_x / [llength $iterms]}] \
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

# Each log tap is fed by a buffer at its partition pair's third-level
# node, so that the four loads of a node stand alike and the pins see
# the same wire. The wire on to the tap and the cluster's delay chain
# come after that feed.
set log_feed [dict create]
for {set index 0} {$index < 8} {incr index} {
  set x [expr {[lindex $level2_x [expr {$index / 2}]] + ($index % 2 ? 2 : -2) * $row}]
  dict set log_feed $index [add_buffer $cell_tap [get_pins [dict get $log_tap $index]/A] \
    $x [expr {$spine_y + 2 * $row}] log${index}_feed]
}

# Each partition pin takes a buffer 4 um above the partition's top edge.
# The GCell row under that edge has no capacity and keeps overflow after
# global routing, and the router takes the trunk's rule off every net
# that crosses an overflowed edge (GRT-0273). The rule then stops at the
# buffer, and only its short unruled net enters that row.
set cell_pin BUFx8_ASAP7_75t_SL
set pin_feed [dict create]
for {set index 0} {$index < 8} {incr index} {
  dict set pin_feed $index [add_buffer $cell_pin [get_pins u_pchan$index/clk_core] \
    [dict get $pin_x_of $index] [expr {$pchan_top + round(4.0 * $dbu)}] pchan${index}_feed]
}

set level2 {}
for {set pair 0} {$pair < 4} {incr pair} {
  set loads {}
  foreach index [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    lappend loads [get_pins [dict get $pin_feed $index]/A] [get_pins [dict get $log_feed $index]/A]
  }
  lappend level2 [add_buffer $cell_strong $loads [lindex $level2_x $pair] $spine_y trunk_l2_$pair]
}
set level1 {}
for {set half 0} {$half < 2} {incr half} {
  set loads [get_pins [list [lindex $level2 [expr {2 * $half}]]/A [lindex $level2 [expr {2 * $half + 1}]]/A]]
  lappend level1 [add_buffer $cell_strong $loads [lindex $level1_x $half] $spine_y trunk_l1_$half]
}

# The 258 um from the centre to each first-level node takes a repeater
# halfway. Unrepeated, that span alone cost 100 ps of wire at SS and
# left a 320 ps slew at the first-level nodes.
set repeaters {}
for {set half 0} {$half < 2} {incr half} {
  set x [expr {($center_x + [lindex $level1_x $half]) / 2}]
  lappend repeaters [add_buffer $cell_repeat [get_pins [lindex $level1 $half]/A] \
    $x [expr {$spine_y - 2 * $row}] trunk_repeater_$half]
}
set center [add_buffer $cell_strong [get_pins [list [lindex $repeaters 0]/A [lindex $repeaters 1]/A]] \
  $center_x $spine_y trunk_center]

# Triple width and double spacing on the trunk's own nets, from the port
# buffer down to the third-level nodes. The deck rejects a wire of an
# even multiple of the least width (M4.W.3 to M7.W.3), which a double
# width gave at the trunk's wire ends.
create_ndr -name clock_trunk -width {M4:M7 *3} -spacing {M4:M7 *2}
set trunk_nets [list [[output_net $core_buffer] getName] clk_core_root]
foreach buffer [concat $center $repeaters $level1 $level2] {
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
  lassign [inst_center $test_gate] gate_x gate_y
  set stages 3
  set loads $pclk_test_pin
  for {set stage $stages} {$stage > 0} {incr stage -1} {
    set x [expr {$gate_x + ($mux_x - $gate_x) * $stage / ($stages + 1)}]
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
  dict for {k buffer} [dict get $far_buffer $index] {
    lappend tree_nets [get_full_name [get_nets -of_objects [get_pins $buffer/Y]]]
  }
  foreach iterm [dict get $cluster_gates $index] {
    lappend tree_nets [[output_net [$iterm getInst]] getName]
  }
}

set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -clk_nets $tree_nets -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 30 \
  -apply_ndr none

# ----------------------------------------------------------------------
# Wide leaves split
# ----------------------------------------------------------------------

# The tree builder let some clk_core leaves spread over 50 to 76 um, and
# the register bus stage's leaf reached 213 ps of slew at TT once routed
# (tile-route-2), against 60 ps. Each such leaf gets a twin of its driver
# on the same parent net, which takes the half of the sinks along the
# leaf's longer side, so that both halves stay on the same level.
set split_extent 50.0
set split_leaves {}
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]] || [string match *pclk* [$net getName]]} {
    continue
  }
  set driver [net_driver $net]
  set sinks  {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [concat [inst_center [$iterm getInst]] [list $iterm]]
    }
  }
  if {$driver eq "NULL" || [llength $sinks] < 4} {
    continue
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[microns [expr {$width + $height}]] <= $split_extent} {
    continue
  }
  set sinks [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
  set half  [expr {[llength $sinks] / 2}]

  set twin [odb::dbInst_create $block [$driver getMaster] [$driver getName]_twin]
  set twin_net [odb::dbNet_create $block [$net getName]_twin]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$driver findITerm A] getNet]
  [$twin findITerm Y] connect $twin_net
  foreach part [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]] inst [list $driver $twin] {
    set sum_x 0
    set sum_y 0
    foreach sink $part {
      incr sum_x [lindex $sink 0]
      incr sum_y [lindex $sink 1]
    }
    move_inst $inst [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
  }
  foreach sink [lrange $sinks $half end] {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $twin_net
  }
  lappend split_leaves [format "%s (%d sinks, %.1f um)" [$net getName] [llength $sinks] [microns [expr {$width + $height}]]]
}
puts "Leaves split: [llength $split_leaves]"
foreach leaf $split_leaves {
  puts "  $leaf"
}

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
# Delay chains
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

proc far_group_pins {buffer} {
  set net [get_nets -of_objects [get_pins $buffer/Y]]
  return [register_clock_pins [sta::sta_to_db_net $net]]
}

proc far_pins {index} {
  set pins {}
  dict for {k buffer} [dict get $::far_buffer $index] {
    set pins [concat $pins [far_group_pins $buffer]]
  }
  return $pins
}

proc cluster_pins {index} {
  return [concat [gated_pins $index] [direct_pins $index] [far_pins $index]]
}

proc chain_gaps {targets references} {
  estimate_parasitics -placement
  set gaps {}
  dict for {index pins} $targets {
    dict set gaps $index [expr {[dict get $references $index] - [mean_arrival $pins]}]
  }
  return $gaps
}

# A chain only grows and is resized, never shortened, because removing
# buffers here left the parasitics estimate unusable (EST-0104). Its
# cells stand together at one point, so that the weak hold cells drive
# no long wire and the delay stays with the cells.
proc chain_build {name index sizes} {
  global chains chain_cells delay_cells db
  lassign [dict get $chains $index] loads point
  set cells [dict get $chain_cells $index]
  set front [expr {[llength $cells] ? [get_pins [lindex $cells 0]/A] : $loads}]
  set count [expr {[llength $sizes] - [llength $cells]}]
  for {set cell 0} {$cell < $count} {incr cell} {
    set buffer [add_buffer [lindex $delay_cells 0] $front {*}$point ${name}${index}_delay]
    set front [get_pins $buffer/A]
    set cells [linsert $cells 0 $buffer]
  }
  foreach cell $cells size $sizes {
    [[ord::get_db_block] findInst $cell] swapMaster [$db findMaster [lindex $delay_cells [expr {$size - 1}]]]
  }
  dict set chain_cells $index $cells
}

proc chain_sizes_of {index} {
  global chain_cells delay_cells
  return [lmap cell [dict get $chain_cells $index] {
    expr {[lsearch $delay_cells [[[[ord::get_db_block] findInst $cell] getMaster] getName]] + 1}
  }]
}

# Every chain is sized from its measured gap, then measured again and
# resized, since each estimate of the parasitics takes seconds. The
# model's unit is corrected by what the chain gave.
proc level_chains {name targets references} {
  global chains chain_cells delay_base delay_step
  set chain_cells {}
  set scale {}
  dict for {index chain} $chains {
    dict set chain_cells $index {}
    dict set scale $index 1.0
  }
  set start [chain_gaps $targets $references]
  set gaps  $start
  for {set round 0} {$round < 4} {incr round} {
    set changed 0
    dict for {index chain} $chains {
      set old   [chain_sizes_of $index]
      set sizes [chain_sizes [dict get $start $index] [dict get $scale $index] [llength $old]]
      if {$sizes ne $old} {
        chain_build $name $index $sizes
        incr changed
      }
    }
    if {!$changed} {
      break
    }
    set gaps [chain_gaps $targets $references]
    dict for {index gap} $gaps {
      set sizes [chain_sizes_of $index]
      set model [expr {[llength $sizes] * $delay_base + [::tcl::mathop::+ 0 {*}$sizes] * $delay_step}]
      if {[llength $sizes]} {
        dict set scale $index [expr {max(0.3, ([dict get $start $index] - $gap) / $model)}]
      }
    }
  }
  set result {}
  dict for {index gap} $gaps {
    dict set result $index [list [llength [dict get $chain_cells $index]] [dict get $start $index] $gap]
  }
  return $result
}

# ----------------------------------------------------------------------
# Direct registers level with the gated ones
# ----------------------------------------------------------------------

# The direct buffer, the far group's buffer and the macro clock buffers
# each take a chain of their own, brought to the gated registers' mean. The macro buffers
# stand apart around the cluster, so that their chain ends in a plain
# buffer at their centre, since a hold cell there gave over 100 ps.
proc macro_pins {index} {
  set pins {}
  foreach iterm [dict get $::macro_clock_pins $index] {
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  return $pins
}

set chains     {}
set targets    {}
set references {}
for {set index 0} {$index < 8} {incr index} {
  set point [inst_center [$block findInst [dict get $direct_buffer $index]]]
  dict set chains  direct$index [list [get_pins [dict get $direct_buffer $index]/A] $point]
  dict set targets direct$index [direct_pins $index]
  dict for {k buffer} [dict get $far_buffer $index] {
    dict set chains  far${index}_$k [list [get_pins $buffer/A] [inst_center [$block findInst $buffer]]]
    dict set targets far${index}_$k [far_group_pins $buffer]
  }

  set loads {}
  set sum_x 0
  set sum_y 0
  foreach buffer [dict get $macro_buffers $index] {
    lappend loads [get_pins $buffer/A]
    lassign [inst_center [$block findInst $buffer]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $loads]}]
  set y [expr {$sum_y / [llength $loads]}]
  set driver [add_buffer $cell_tap $loads $x $y log${index}_macro_feed]
  dict set chains  macro$index [list [get_pins $driver/A] [list $x $y]]
  dict set targets macro$index [macro_pins $index]
}
estimate_parasitics -placement
for {set index 0} {$index < 8} {incr index} {
  set gated [mean_arrival [gated_pins $index]]
  dict set references direct$index $gated
  dict for {k buffer} [dict get $far_buffer $index] {
    dict set references far${index}_$k $gated
  }
  dict set references macro$index  $gated
}
set results      [level_chains log_ $targets $references]
set local_chains $chain_cells
dict for {key result} $results {
  lassign $result cells before after
  puts [format "Log cluster %s: %d delay cells, %.1f ps from the gated mean, %.1f before" \
    $key $cells $after $before]
}
detailed_placement

# ----------------------------------------------------------------------
# Clusters level with the partitions' registers
# ----------------------------------------------------------------------

# The partition view gives the latency from its clk_core pin to its
# registers as clock tree path arcs, early and late. Each cluster is
# brought to the late one after its own partition's pin. The midpoint
# of the two gave a smaller tile skew (67 against 84 ps at SS), but 262
# more hold buffers in functional repair and 13 more in shift mode.
set pchan_early   [view_latency [pchan_lib $corner] min]
set pchan_late    [view_latency [pchan_lib $corner] max]
set pchan_latency $pchan_late
puts [format "Partition clk_core latency from the %s view: %.1f to %.1f ps, target %.1f ps" \
  $corner $pchan_early $pchan_late $pchan_latency]

# The feed drives the wire to the cluster, and the chain stands beside
# the tap
estimate_parasitics -placement
set chains     {}
set targets    {}
set references {}
for {set index 0} {$index < 8} {incr index} {
  set point [inst_center [$block findInst [dict get $log_tap $index]]]
  dict set chains     $index [list [get_pins [dict get $log_tap $index]/A] $point]
  dict set targets    $index [cluster_pins $index]
  dict set references $index [expr {[get_property [get_pins u_pchan$index/clk_core] arrival_max_rise] + $pchan_latency}]
}
set cluster_results [level_chains log_cluster $targets $references]
set cluster_chains  $chain_cells
dict for {index result} $cluster_results {
  lassign $result cells before after
  puts [format "Log cluster %d: %d delay cells, %.1f ps from the partition's registers, %.1f before" \
    $index $cells $after $before]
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
puts $handle [format "%-24s %10s %10s" "Trunk tap" Arrival Slew]
set taps [dict create pins {} feeds {}]
for {set index 0} {$index < 8} {incr index} {
  foreach pin [list u_pchan$index/clk_core [dict get $log_feed $index]/A] kind {pins feeds} {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    dict lappend taps $kind $arrival
    puts $handle [format "%-24s %10.1f %10.1f" $pin $arrival [get_property [get_pins $pin] slew_max_rise]]
  }
}
foreach kind {pins feeds} label {"Partition pin spread" "Log feed spread"} {
  set values [dict get $taps $kind]
  puts $handle [format "%-24s %10.1f" $label [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}
puts $handle ""
puts $handle [format "%-10s %8s %10s %10s %10s %10s %8s %8s" Cluster Pins Least Mean Largest Target Delay Direct]
for {set index 0} {$index < 8} {incr index} {
  set values {}
  foreach pin [cluster_pins $index] {
    lappend values [get_property $pin arrival_max_rise]
  }
  set target [expr {[get_property [get_pins u_pchan$index/clk_core] arrival_max_rise] + $pchan_latency}]
  puts $handle [format "%-10s %8d %10.1f %10.1f %10.1f %10.1f %8d %8d" log$index [llength $values] \
    [tcl::mathfunc::min {*}$values] [mean_arrival [cluster_pins $index]] [tcl::mathfunc::max {*}$values] $target \
    [llength [dict get $cluster_chains $index]] [llength [dict get $local_chains direct$index]]]
}
close $handle
puts [exec cat $report_dir/cts_trunk.txt]

# ----------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------

global_connect
write_db $build_dir/cts_tree.odb
