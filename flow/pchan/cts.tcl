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
# Read launch group
# ----------------------------------------------------------------------

set db [ord::get_db]
proc swap_master {inst name} {
  $inst swapMaster [$::db findMaster $name]
}

proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Each launch bit runs from its register over an inverter and the port
# buffer to the pin. The three cells stand in a column of fixed cells
# over the pin, just above the lane clusters, so that every bit sees the
# same short wires. Left to the legalizer, the wires between them ranged
# from 1 to 6 fF and spread the bits by 20 ps.
set row          [expr {round($row_height * $dbu)}]
set launch_y     [expr {[$core yMin] + round(($cluster_height + 0.3) * $dbu)}]
set launch_y     [expr {[$core yMin] + (($launch_y - [$core yMin] + $row - 1) / $row) * $row}]
set column_width [expr {round(1.404 * $dbu)}]

proc row_orient {y} {
  foreach candidate [$::block getRows] {
    if {[lindex [$candidate getOrigin] 1] == $y} {
      return [$candidate getOrient]
    }
  }
  error "no row starts at [microns $y] um"
}

# Fixed on a legal site clear of the taps, so that the legalizer moves
# the other cells out of the columns and later repair leaves them
proc column_inst {inst x y} {
  lassign [snap_to_site $x $y] x y
  $inst setOrient [row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Port buffer, inverter and register of one launch port
proc launch_cells {port} {
  set buffer [net_driver_inst [[$::block findBTerm $port] getNet]]
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "$port is not driven by a port buffer"
  }
  set inverter [net_driver_inst [[$buffer findITerm A] getNet]]
  if {$inverter eq "" || ![string match INV* [[$inverter getMaster] getName]]} {
    error "$port has no inverter ahead of its port buffer"
  }
  set register [net_driver_inst [[$inverter findITerm A] getNet]]
  if {$register eq "" || ![string match SDFH* [[$register getMaster] getName]]} {
    error "$port is not launched by a scan flop"
  }
  swap_master $buffer   BUFx12f_ASAP7_75t_SL
  swap_master $inverter INVx3_ASAP7_75t_SL
  swap_master $register SDFHx2_ASAP7_75t_SL
  return [list $buffer $inverter $register]
}

# Column positions clear of the tap cells, centred on a pin group. A
# column over a tap was pushed aside by the legalizer, and its inverters
# ended up to 10 um from their buffers.
proc launch_columns {center count tiers} {
  global block column_width launch_y row core
  set top [expr {$launch_y + $tiers * 3 * $row}]
  set taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::tap_master} {
      set box [$inst getBBox]
      if {[$box yMax] > $launch_y && [$box yMin] < $top} {
        lappend taps [list [$box xMin] [$box xMax]]
      }
    }
  }
  foreach used $::launch_columns_used {
    lappend taps [list $used [expr {$used + $column_width}]]
  }
  set candidates {}
  set start [expr {$center - ($count + 6) * $column_width / 2}]
  for {set k 0} {$k < $count + 6} {incr k} {
    lassign [snap_to_site [expr {$start + $k * $column_width}] $launch_y] x
    if {$x < [$core xMin] || $x + $column_width > [$core xMax]} {
      continue
    }
    set clear 1
    foreach tap $taps {
      if {[lindex $tap 1] > $x && [lindex $tap 0] < $x + $column_width} {
        set clear 0
      }
    }
    if {$clear} {
      lappend candidates $x
    }
  }
  set best ""
  for {set k 0} {$k + $count <= [llength $candidates]} {incr k} {
    set chosen [lrange $candidates $k [expr {$k + $count - 1}]]
    set offset [expr {abs(([lindex $chosen 0] + [lindex $chosen end] + $column_width) / 2 - $center)}]
    if {$best eq "" || $offset < $best_offset} {
      set best $chosen
      set best_offset $offset
    }
  }
  if {$best eq ""} {
    error "no room for $count launch columns at [microns $center] um"
  }
  lappend ::launch_columns_used {*}$best
  return $best
}
set launch_columns_used {}

# Columns of three rows, buffer at the bottom. A lane's ports fill its
# columns in pin order, a few tiers high.
set launch_regs {}
set launch_top  $launch_y
foreach group {rd_lane0_* rd_lane1_* rd_lane2_* rd_lane3_* rd_valid} {
  set ports {}
  foreach port [get_ports $group] {
    set name [get_full_name $port]
    lappend ports [list [lindex [pin_center $name] 0] $name]
  }
  set ports [lsort -integer -index 0 $ports]
  set first_x [lindex $ports 0 0]
  set last_x  [lindex $ports end 0]
  set columns [expr {max(1, ($last_x - $first_x) / $column_width + 1)}]
  set tiers   [expr {([llength $ports] + $columns - 1) / $columns}]
  set columns [expr {([llength $ports] + $tiers - 1) / $tiers}]
  set xs      [launch_columns [expr {($first_x + $last_x) / 2}] $columns $tiers]
  set index 0
  foreach entry $ports {
    lassign [launch_cells [lindex $entry 1]] buffer inverter register
    set x [lindex $xs [expr {$index / $tiers}]]
    set y [expr {$launch_y + ($index % $tiers) * 3 * $row}]
    column_inst $buffer   $x $y
    column_inst $inverter $x [expr {$y + $row}]
    column_inst $register $x [expr {$y + 2 * $row}]
    lappend launch_regs $register
    incr index
  }
  set launch_top [expr {max($launch_top, $launch_y + $tiers * 3 * $row)}]
}
puts "Read launch group: [llength $launch_regs] registers in fixed columns up to [format %.2f [microns $launch_top]] um"

# The scan link and any other load of a launch register hang behind a
# buffer of their own, so that every register drives the same load and
# hold repair never lands on the launch path
set isolated 0
foreach register $launch_regs {
  set others {}
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [$register getName]/QN]] -filter "direction==input"] {
    if {![string match INV* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend others $pin
    }
  }
  if {[llength $others]} {
    lassign [$register getLocation] register_x register_y
    set side [insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $others \
      -buffer_name launch_side_$isolated -net_name launch_side_net_$isolated]
    column_inst [sta::sta_to_db_inst $side] [expr {$register_x + round(0.324 * $dbu)}] [expr {$register_y - $row}]
    incr isolated
  }
}
puts "Read launch group: $isolated registers with side loads behind a buffer"

# Each launch gate above the middle of its 72 registers, the rdqs gate
# and its enable register beside the rdqs pin
set launch_gates {}
foreach lane {0 1 2 3} {
  set sum_x 0
  set count 0
  foreach cell [get_cells rd_lane${lane}_*] {
    incr sum_x [lindex [[sta::sta_to_db_inst $cell] getLocation] 0]
    incr count
  }
  set gate [inst_named "u_read_path.g_lane\[$lane\].u_launch_gate.u_icg"]
  move_inst $gate [expr {$sum_x / $count}] $launch_top
  lappend launch_gates $gate
}
set strobe_x    [lindex [pin_center rdqs] 0]
set node_y      [expr {$launch_top + $row}]
set strobe_gate [inst_named u_read_path.u_rdqs_gate.u_icg]
move_inst $strobe_gate $strobe_x $node_y
move_inst [inst_named u_read_path.rdqs_enable_reg] $strobe_x [expr {$node_y + $row}]

# Each gate drove its 72 registers on one net across the lane's columns,
# which gave 89.6 ps of clock slew at TT against 60 ps and spread the
# registers by 10 to 24 ps (run route-4). Three buffers of the port
# buffer's cell, each over a third of the columns, split the net.
set launch_splits 3
foreach lane {0 1 2 3} {
  set registers {}
  foreach pin [get_pins rd_lane${lane}_*/CLK] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lappend registers [list [lindex [$inst getLocation] 0] [get_full_name $pin]]
  }
  set registers [lsort -integer -index 0 $registers]
  set size [expr {([llength $registers] + $launch_splits - 1) / $launch_splits}]
  for {set k 0} {$k < $launch_splits} {incr k} {
    set part [lrange $registers [expr {$k * $size}] [expr {($k + 1) * $size - 1}]]
    set sum_x 0
    set loads {}
    foreach entry $part {
      incr sum_x [lindex $entry 0]
      lappend loads [lindex $entry 1]
    }
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [get_pins $loads] \
      -location [list [microns [expr {$sum_x / [llength $part]}]] [microns $launch_top]] \
      -buffer_name launch_split_${lane}_$k -net_name launch_split_net_${lane}_$k
  }
}
puts "Read launch group: each launch gate drives $launch_splits split buffers"

# Launch and strobe gates are one strong cell, so that both arcs from the
# clock pin pass the same kind of gate
foreach gate [concat $launch_gates [list $strobe_gate]] {
  swap_master $gate ICGx8DC_ASAP7_75t_SL
}

# The launch gates share one enable, which crossed the partition from a
# single inverter (0.58 ns of slew). A buffer at the driver and one at
# each gate make it a small tree.
set enable_net [get_nets -of_objects [get_pins {u_read_path.g_lane[0].u_launch_gate.u_icg/ENA}]]
set enable_driver [net_driver_inst [sta::sta_to_db_net $enable_net]]
lassign [$enable_driver getLocation] driver_x driver_y
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $enable_net \
  -location [list [microns $driver_x] [microns $driver_y]] \
  -buffer_name launch_enable_root -net_name launch_enable_trunk
foreach lane {0 1 2 3} {
  lassign [[lindex $launch_gates $lane] getLocation] gate_x gate_y
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L \
    -load_pins [get_pins "u_read_path.g_lane\[$lane\].u_launch_gate.u_icg/ENA"] \
    -location [list [microns $gate_x] [microns [expr {$gate_y + $row}]]] \
    -buffer_name launch_enable_leaf_$lane -net_name launch_enable_$lane
}

# The group is taken off the clock for the tree build and joined to a
# branch of its own from the clock mux afterwards
set launch_clock_pins {}
foreach inst [concat $launch_gates [list $strobe_gate [inst_named rd_valid_reg] \
    [inst_named u_read_path.rdqs_enable_reg]]] {
  set pin [$inst findITerm CLK]
  $pin disconnect
  lappend launch_clock_pins $pin
}

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------
# Clock cells
# ----------------------------------------------------------------------

# The clock muxes carry every tree root, so they take the stronger drive
foreach port {clk_core wdqs0 wdqs1 wdqs2 wdqs3} {
  swap_master [port_load_inst $port] AO21x2_ASAP7_75t_SL
}

# One inverter of test_mode selects all five muxes across the partition.
# Repair leaves it alone beside the clock cells, and as an INVx1 it gave
# 561 ps of slew at SS once routed.
set select_driver [net_driver_inst [[[port_load_inst clk_core] findITerm A1] getNet]]
if {$select_driver eq "" || ![string match INV* [[$select_driver getMaster] getName]]} {
  error "the core clock mux select is not driven by an inverter"
}
swap_master $select_driver INVx4_ASAP7_75t_SL

# Every entry gate drives a 72-register leaf, so it takes a strong gate
# and the lane trees stay short and cell-dominated
foreach gate [insts_matching "^u_capture_fifo\\S*\\.u_entry_gate\\.u_icg\$"] {
  swap_master $gate ICGx5_ASAP7_75t_SL
}

# The core's other gates sit at the leaves of the top tree, and the tree
# builder delays every free register to match the branches below them.
# Stronger, faster gates shorten those branches and with them the whole
# tree.
set core_gates 0
foreach gate [insts_matching "\\.u_icg\$"] {
  if {[[$gate getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    swap_master $gate ICGx2_ASAP7_75t_SL
    incr core_gates
  }
}
puts "Core clock gates: $core_gates"

# Lane root buffer above the entry gates. The tree builder leaves alone a
# net that already holds one of its buffers, so each lane root drives its
# entry gates and lane flops directly.
foreach lane {0 1 2 3} {
  set mux [port_load_inst wdqs$lane]
  set box [lindex [[$block findRegion lane${lane}_cluster] getBoundaries] 0]
  set root_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set root_y [expr {[$box yMax] - 3 * round($row_height * $dbu)}]
  set root [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL \
    -net [get_nets -of_objects [get_pins [$mux getName]/Y]] \
    -location [list [microns $root_x] [microns $root_y]] \
    -buffer_name lane${lane}_root -net_name lane${lane}_root_clk]
  [$block findGroup lane${lane}_cluster] addInst [sta::sta_to_db_inst $root]
}

detailed_placement

# ----------------------------------------------------------------------
# Clock tree synthesis
# ----------------------------------------------------------------------

# Super-low-threshold buffers throughout. The tree holds a few hundred
# cells, and in the low-threshold flavour it took 337 ps at SS.
set_propagated_clock [all_clocks]
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

# Leaf clusters of 30 sinks. With 80, one leaf buffer drove the 128 log
# write registers across 65 um and the clock slew reached 125 ps at TT.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 20 \
  -repair_clock_nets -apply_ndr none

detailed_placement
check_placement -verbose

# The builder put a buffer level under each entry gate, which took the
# lane insertion over its limit. The gates drive their registers alone.
set entry_buffers 0
foreach gate [insts_matching "^u_capture_fifo\\S*\\.u_entry_gate\\.u_icg\$"] {
  set gated_net [[$gate findITerm GCLK] getNet]
  foreach iterm [$gated_net getITerms] {
    set buffer [$iterm getInst]
    if {$buffer eq $gate || ![string match BUF* [[$buffer getMaster] getName]]} {
      continue
    }
    set leaf_net [[$buffer findITerm Y] getNet]
    foreach load [$leaf_net getITerms] {
      if {[$load getInst] ne $buffer} {
        $load disconnect
        $load connect $gated_net
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $leaf_net
    incr entry_buffers
  }
}
puts "Entry gate buffers removed: $entry_buffers"

# Launch branch from the clock mux output, ahead of the tree, to a node
# above the rdqs pin. A buffer between each pair of launch gates evened
# out the lanes but added 31 ps to every launch arc, and with it 3 ps of
# derate on each side of the window, so the node drives the gates itself.
# The lanes are levelled on the routed partition by the gates' threshold
# flavour.
set mux      [port_load_inst clk_core]
set mux_net  [[$mux findITerm Y] getNet]
set node     [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_SL] read_launch_node]
set node_net [odb::dbNet_create $block read_launch_clk]
$node_net setSigType CLOCK
[$node findITerm A] connect $mux_net
[$node findITerm Y] connect $node_net
foreach pin $launch_clock_pins {
  $pin connect $node_net
}
set gate_x 0
foreach gate $launch_gates {
  incr gate_x [lindex [$gate getLocation] 0]
}
move_inst $node [expr {$gate_x / 4}] [expr {$node_y + $row}]
detailed_placement
check_placement -verbose

# Every launch gate keeps the strongest cell set above, so that the four
# lanes' arcs from the clock pin pass the same kind of gate; sizing the
# gates apart to level the lanes left lane 1 late once routed (runs
# route-5 to route-8), and the routed partition levels the lanes by the
# gates' flavour.
proc lane_arrival {lane} {
  estimate_parasitics -placement
  set total 0.0
  set pins [get_pins rd_lane${lane}_*/CLK]
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}
foreach lane {0 1 2 3} {
  puts [format "Launch gate %d: %s, mean launch clock arrival %.1f ps" $lane \
    [[[lindex $launch_gates $lane] getMaster] getName] [lane_arrival $lane]]
}
detailed_placement

# rd_valid's register is clocked without a gate, so delay cells on its
# clock pin bring it level with the launch registers behind their gates
proc pin_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}
estimate_parasitics -placement
set launch_clock_sinks [get_pins rd_lane*/CLK]
set valid_target 0.0
foreach pin $launch_clock_sinks {
  set valid_target [expr {$valid_target + [get_property $pin arrival_max_rise] / [llength $launch_clock_sinks]}]
}
set valid_loads [get_pins rd_valid_reg/CLK]
for {set stage 0} {$stage < 6} {incr stage} {
  set gap [expr {$valid_target - [pin_arrival rd_valid_reg/CLK]}]
  if {$gap < 10.0} {
    break
  }
  set delay [insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $valid_loads \
    -buffer_name rd_valid_clock_delay_$stage -net_name rd_valid_clock_delay_net_$stage]
  set valid_loads [get_pins [get_full_name $delay]/A]
  detailed_placement
  estimate_parasitics -placement
}
puts [format "rd_valid clock: %d delay stages, %.1f ps from the launch registers" $stage \
  [expr {[pin_arrival rd_valid_reg/CLK] - $valid_target}]]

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
# The chain is built of strong SLVT buffers, so that its delay varies
# with the corner as the launch registers' own clock-to-output does
set chain_cell   BUFx4_ASAP7_75t_SL
set delay_cells  {BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R
                  BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L}
set stage 0
lassign [window_slacks] setup hold
puts [format "rdqs match start: setup %.1f ps, hold %.1f ps" $setup $hold]
while {$stage < 24} {
  set gap [expr {$hold - $setup}]
  set delay_buffer [get_full_name [insert_buffer -buffer_cell $chain_cell -net $strobe_net \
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
