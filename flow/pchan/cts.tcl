# ----------------------------------------------------------------------
# cts.tcl
# Partition lane clusters, clock trees and read strobe
# ----------------------------------------------------------------------

source flow/common/platform.tcl
source flow/common/vt.tcl
set_thread_count 4

set out_dir  $::env(PCHAN_BUILD)
set input_db $::env(PCHAN_CTS_INPUT)
set sdc      $::env(PCHAN_SDC)

# The tree is built and the read strobe matched at the slow corner alone.
# With two corners loaded, rdqs would get a latency mixed from both.
suppress_message STA 1212
foreach lib [corner_libs SS $vt_list] {
  read_liberty $lib
}
read_db $input_db
read_sdc $sdc

source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-M6 -clock $min_clock_layer-M6

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc pin_center {name} {
  set box [lindex [[lindex [[$::block findBTerm $name] getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc snap_to_site {x y} {
  global site_width row_height dbu core
  set site [expr {round($site_width * $dbu)}]
  set row  [expr {round($row_height * $dbu)}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row) * $row}]
  return [list $x $y]
}

proc move_inst {inst x y} {
  lassign [snap_to_site $x $y] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Instance that drives the first load of a port's net
proc port_load_inst {name} {
  set net [[$::block findBTerm $name] getNet]
  return [[lindex [$net getITerms] 0] getInst]
}

# Database names escape the brackets of generate blocks
set inst_by_name {}
foreach inst [$block getInsts] {
  dict set inst_by_name [string map {\\ ""} [$inst getName]] $inst
}

proc insts_matching {expression} {
  set found {}
  dict for {name inst} $::inst_by_name {
    if {[regexp $expression $name]} {
      lappend found [list $name $inst]
    }
  }
  set insts {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend insts [lindex $pair 1]
  }
  return $insts
}

proc inst_named {name} {
  return [dict get $::inst_by_name $name]
}

# ----------------------------------------------------------------------
# Lane clusters
# ----------------------------------------------------------------------

# Each lane's FIFO storage, entry gates, lane flops and clock mux are
# fenced into an exclusive region above its wdqs pin. Entry E takes the
# E-th strip of the region with its gate at the top, so every gate's 72
# flops sit within a few microns and the lane tree stays cell-dominated.
set cluster_width  28.0
set cluster_height 8.1
set strip_columns  3

foreach lane {0 1 2 3} {
  set depth [llength [insts_matching "^u_capture_fifo${lane}\\.g_entry\\\[\\d+\\\]\\.u_entry_gate\\.u_icg\$"]]
  set pin_x [lindex [pin_center wdqs$lane] 0]
  set half [expr {round($cluster_width * $dbu / 2)}]
  set x0 [expr {max([$core xMin], $pin_x - $half)}]
  set x1 [expr {min([$core xMax], $pin_x + $half)}]
  set y0 [$core yMin]
  set y1 [expr {$y0 + round($cluster_height * $dbu)}]

  set region [odb::dbRegion_create $block lane${lane}_cluster]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region lane${lane}_cluster]

  # Storage and entry gates, one strip per entry
  set strip [expr {($x1 - $x0) / $depth}]
  set row   [expr {round($row_height * $dbu)}]
  set members {}
  for {set entry 0} {$entry < $depth} {incr entry} {
    set flops [insts_matching "^u_capture_fifo${lane}\\.g_entry\\\[$entry\\\]\\.entry_word"]
    set width [[[lindex $flops 0] getMaster] getWidth]
    set index 0
    foreach inst $flops {
      set column [expr {$index % $strip_columns}]
      set level  [expr {$index / $strip_columns}]
      move_inst $inst [expr {$x0 + $entry * $strip + $column * $width}] [expr {$y0 + $level * $row}]
      lappend members $inst
      incr index
    }
    set gate [inst_named "u_capture_fifo${lane}.g_entry\[$entry\].u_entry_gate.u_icg"]
    move_inst $gate [expr {$x0 + $entry * $strip + $width}] [expr {$y1 - 2 * $row}]
    lappend members $gate
  }

  # Remaining lane flops and the lane clock mux near the pin
  set center_x [expr {($x0 + $x1) / 2}]
  foreach cell [all_registers -clock wdqs$lane -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ni $members} {
      move_inst $inst $center_x [expr {$y1 - $row}]
      lappend members $inst
    }
  }
  set mux [port_load_inst wdqs$lane]
  move_inst $mux $pin_x $y0
  lappend members $mux

  foreach inst $members {
    $group addInst $inst
  }
  puts [format "Lane %d cluster: %d instances in %.2f to %.2f x %.2f to %.2f um" $lane \
    [llength $members] [microns $x0] [microns $x1] [microns $y0] [microns $y1]]
}

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------
# Read launch node
# ----------------------------------------------------------------------

# The launch gates, the rd_valid register and the rdqs enable hang on one
# buffer in the middle of the south edge, between the lane clusters, so
# that the read skew group has one common node.
set launch_flops [get_cells {rd_lane* rd_valid_reg}]
set launch_gates [get_cells {u_read_path.g_lane*.u_launch_gate.u_icg}]
puts "Read launch group: [llength $launch_flops] registers, [llength $launch_gates] launch gates"

set node_loads [get_pins -of_objects $launch_gates -filter "name==CLK"]
set node_loads [concat $node_loads [get_pins rd_valid_reg/CLK] [get_pins u_read_path.rdqs_enable_reg/CLK]]
set strobe_x [lindex [pin_center rdqs] 0]
set node_y [expr {[$core yMin] + round(($cluster_height + 0.6) * $dbu)}]

# The node cell is kept out of the tree's buffer list, since the tree
# builder skips a net that already holds one of its own buffers
set node [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $node_loads \
  -location [list [microns $strobe_x] [microns $node_y]] \
  -buffer_name read_launch_node -net_name read_launch_clk]

# Each launch gate at the centre of its 72 registers, the rdqs gate and
# rd_valid beside the node
foreach lane {0 1 2 3} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach cell [get_cells rd_lane${lane}_*] {
    set inst [sta::sta_to_db_inst $cell]
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  set gate [inst_named "u_read_path.g_lane\[$lane\].u_launch_gate.u_icg"]
  move_inst $gate [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
move_inst [inst_named u_read_path.u_rdqs_gate.u_icg] $strobe_x $node_y
move_inst [inst_named rd_valid_reg] $strobe_x $node_y

# The rdqs gate drives only the port, so the tree builder would balance
# it as a sink of no latency and delay it by the whole leaf depth. It is
# taken off the clock for the build and joined again afterwards.
set strobe_clock_pin [[inst_named u_read_path.u_rdqs_gate.u_icg] findITerm CLK]
$strobe_clock_pin disconnect

# ----------------------------------------------------------------------
# Clock cells
# ----------------------------------------------------------------------

set db [ord::get_db]
proc swap_master {inst name} {
  $inst swapMaster [$::db findMaster $name]
}

# The clock muxes carry every tree root, so they take the stronger drive
foreach port {clk_core wdqs0 wdqs1 wdqs2 wdqs3} {
  swap_master [port_load_inst $port] AO21x2_ASAP7_75t_L
}

# Every entry gate and launch gate drives a 72-register leaf, so they
# take a strong gate and the lane trees stay short and cell-dominated
set strong_gate ICGx5_ASAP7_75t_L
foreach {prefix} {u_capture_fifo u_read_path.g_lane} {
  foreach gate [insts_matching "^${prefix}\\S*\\.u_(entry|launch)_gate\\.u_icg\$"] {
    swap_master $gate $strong_gate
  }
}

# Lane root buffer above the entry gates. The tree builder leaves alone a
# net that already holds one of its buffers, so each lane root drives its
# entry gates and lane flops directly.
foreach lane {0 1 2 3} {
  set mux [port_load_inst wdqs$lane]
  set box [lindex [[$block findRegion lane${lane}_cluster] getBoundaries] 0]
  set root_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set root_y [expr {[$box yMax] - 3 * round($row_height * $dbu)}]
  set root [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L \
    -net [get_nets -of_objects [get_pins [$mux getName]/Y]] \
    -location [list [microns $root_x] [microns $root_y]] \
    -buffer_name lane${lane}_root -net_name lane${lane}_root_clk]
  [$block findGroup lane${lane}_cluster] addInst [sta::sta_to_db_inst $root]
}

detailed_placement

# ----------------------------------------------------------------------
# Clock tree synthesis
# ----------------------------------------------------------------------

set_propagated_clock [all_clocks]
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Leaf clusters of 30 sinks. With 80, one leaf buffer drove the 128 log
# write registers across 65 um and the clock slew reached 125 ps at TT.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 20 \
  -repair_clock_nets -apply_ndr none

detailed_placement
check_placement -verbose

# rdqs gate on the leaf net of the launch gate nearest the node, level
# with the launch gates
set nearest ""
set nearest_distance 0
foreach lane {0 1 2 3} {
  set gate [inst_named "u_read_path.g_lane\[$lane\].u_launch_gate.u_icg"]
  set distance [expr {abs([lindex [$gate getLocation] 0] - $strobe_x)}]
  if {$nearest eq "" || $distance < $nearest_distance} {
    set nearest $gate
    set nearest_distance $distance
  }
}
$strobe_clock_pin connect [[$nearest findITerm CLK] getNet]

# The rdqs port buffer is the data ports' cell, so both edges leave the
# partition through the same kind of driver
set strobe_port_net [[$block findBTerm rdqs] getNet]
foreach iterm [$strobe_port_net getITerms] {
  if {[$iterm isOutputSignal]} {
    swap_master [$iterm getInst] BUFx12f_ASAP7_75t_SL
  }
}

# ----------------------------------------------------------------------
# Port budgets after the tree
# ----------------------------------------------------------------------

# The SDC is read again now that the tree is built, so that the port
# budgets count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
report_worst_slack -max > /dev/null

# ----------------------------------------------------------------------
# Lane flops on the root
# ----------------------------------------------------------------------

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# The pointer, arm and open flops of a lane hang on the root side of the
# tree, one gate delay ahead of the storage. A chain of buffers on the
# clock pins of each of their leaf nets brings them level, and a stage is
# kept while it narrows the gap.
foreach lane {0 1 2 3} {
  set storage {}
  set direct_by_net {}
  foreach pin [all_registers -clock wdqs$lane -clock_pins] {
    if {[string match *entry_word* [get_full_name $pin]]} {
      lappend storage $pin
    } else {
      dict lappend direct_by_net [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  set target [mean_arrival $storage]
  set leaf 0
  dict for {net direct} $direct_by_net {
    set gap [expr {$target - [mean_arrival $direct]}]
    set loads $direct
    set stage 0
    while {$stage < 8} {
      set lane_delay [get_full_name [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $loads \
        -buffer_name lane${lane}_clock_delay_${leaf}_$stage -net_name lane${lane}_clock_delay_net_${leaf}_$stage]]
      detailed_placement
      estimate_parasitics -placement
      set new_gap [expr {$target - [mean_arrival $direct]}]
      if {abs($new_gap) >= abs($gap)} {
        remove_buffers [get_cells $lane_delay]
        estimate_parasitics -placement
        break
      }
      set gap $new_gap
      set loads [get_pins $lane_delay/A]
      incr stage
    }
    puts [format "Lane %d leaf %s: %d registers, %d delay stages, %.1f ps from the storage mean" \
      $lane $net [llength $direct] $stage $gap]
    incr leaf
  }
}

# ----------------------------------------------------------------------
# Read launch drivers
# ----------------------------------------------------------------------

# Each launch register reaches its pin from QN through an inverter and the
# port buffer. Mixed inverter sizes spread the bits by 20 ps, so every
# launch bit and rd_valid get the same pair of cells, the buffer being the
# one on rdqs.
proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set launch_swaps 0
foreach port [get_ports rd_*] {
  set buffer [net_driver_inst [[$block findBTerm [get_full_name $port]] getNet]]
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "[get_full_name $port] is not driven by a port buffer"
  }
  swap_master $buffer BUFx12f_ASAP7_75t_SL
  set inverter [net_driver_inst [[$buffer findITerm A] getNet]]
  if {$inverter ne "" && [string match INV* [[$inverter getMaster] getName]]} {
    swap_master $inverter INVx2_ASAP7_75t_SL
    incr launch_swaps
  }
}
puts "Read launch drivers: [llength [get_ports rd_*]] port buffers, $launch_swaps inverters"
detailed_placement

# ----------------------------------------------------------------------
# Read strobe delay
# ----------------------------------------------------------------------

estimate_parasitics -placement

# Worst setup and hold slack of the read window over every launch port
proc window_slacks {} {
  set setup [get_property [find_timing_paths -path_delay max -to [get_ports rd_*] \
    -group_path_count 1] slack]
  set hold  [get_property [find_timing_paths -path_delay min -to [get_ports rd_*] \
    -group_path_count 1] slack]
  return [list $setup $hold]
}

# rdqs leaves the gate through a chain of buffers whose delay matches a
# launch register's clock-to-output and output path. The chain stands
# above the node, outside the lane clusters, so that legalizing it later
# moves it little. A buffer is added
# while half its delay still shortens the gap between the setup and hold
# slacks of the window, then the last one is chosen among a few sizes and
# flavours for the best centring.
set strobe_net   [get_full_name [get_nets -of_objects [get_pins u_read_path.u_rdqs_gate.u_icg/GCLK]]]
set delay_cells  {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
                  BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set stage 0
lassign [window_slacks] setup hold
puts [format "rdqs match start: setup %.1f ps, hold %.1f ps" $setup $hold]
while {$stage < 24} {
  set gap [expr {$hold - $setup}]
  set delay_buffer [get_full_name [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $strobe_net \
    -location [list [microns $strobe_x] [microns [expr {$node_y + ($stage + 1) * round($row_height * $dbu)}]]] \
    -buffer_name rdqs_delay_$stage -net_name rdqs_delay_net_$stage]]
  detailed_placement
  estimate_parasitics -placement
  lassign [window_slacks] new_setup new_hold
  set new_gap [expr {$new_hold - $new_setup}]
  if {abs($new_gap) >= abs($gap)} {
    # Last stage: pick the cell that centres the window best
    set best_cell ""
    set best_gap  $new_gap
    foreach cell $delay_cells {
      replace_cell $delay_buffer $cell
      detailed_placement
      estimate_parasitics -placement
      lassign [window_slacks] try_setup try_hold
      if {abs($try_hold - $try_setup) < abs($best_gap)} {
        set best_gap  [expr {$try_hold - $try_setup}]
        set best_cell $cell
      }
    }
    if {$best_cell ne "" && abs($best_gap) < abs($gap)} {
      replace_cell $delay_buffer $best_cell
    } else {
      remove_buffers [get_cells $delay_buffer]
    }
    estimate_parasitics -placement
    break
  }
  set strobe_net [get_full_name [get_nets -of_objects [get_pins $delay_buffer/Y]]]
  set setup $new_setup
  set hold  $new_hold
  incr stage
}
detailed_placement
estimate_parasitics -placement
lassign [window_slacks] setup hold
puts [format "rdqs match end: %d delay stages, setup %.1f ps, hold %.1f ps" [llength [get_cells rdqs_delay_*]] $setup $hold]

# ----------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------

global_connect
write_db $out_dir/cts_tree.odb
