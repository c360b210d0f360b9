# ----------------------------------------------------------------------
# floorplan.tcl
# L-shaped tile outline, partition row and tile pins
# ----------------------------------------------------------------------

source flow/common/tile_platform.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [cell_lefs $vt_list] {
  read_lef $lef
}
read_lef $log_ram_lef
read_lef $pchan_lef
read_verilog $build_dir/synth.v
link_design hci_tile

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap {value grid direction} {
  set steps [expr {$value / $grid}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {round($steps) * $grid}]
}

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

set pchan_master [$db findMaster $pchan_cell]
set pchan_width  [expr {[$pchan_master getWidth] / double($dbu)}]
set pchan_height [expr {[$pchan_master getHeight] / double($dbu)}]

# Partition origins sit on the common grid of sites and M5 tracks in x
# and of M4 tracks in y, so that their pins land on the tile's tracks.
set x_grid         0.432
set y_grid         0.048
set end_margin     5.0
set channel_target 10.0
set strip_height   6.0
set notch_channel  24.0
set notch_width    210.0
set notch_height   66.0

set pchan_pitch  [snap [expr {$pchan_width + $channel_target}] $x_grid down]
set channel      [expr {$pchan_pitch - $pchan_width}]
set first_x      [snap $end_margin $x_grid up]
set pchan_y      [snap $strip_height $y_grid up]
set band_y       [expr {$pchan_y + $pchan_height}]
set notch_y      [snap [expr {$band_y + $notch_channel}] $row_height down]
set die_width    [snap [expr {2 * $first_x + 7 * $pchan_pitch + $pchan_width}] $site_width up]
set die_height   [snap [expr {$notch_y + $notch_height}] $row_height up]
set notch_x      [snap $notch_width $site_width up]

if {$channel > 12.0} {
  error "partition channel of $channel um is above 12 um"
}

# The core stays two rows inside the die, so that the outer rails keep
# their vias clear of the pins on the north and south edges
set core_inset [expr {2 * $row_height}]
initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_inset $die_width [expr {$die_height - $core_inset}]]
source $kit_dir/openRoad/make_tracks.tcl

# Signals and clocks route on M1 to M7 only, M8 and M9 are the supply's
set_routing_layers -signal $min_signal_layer-M7 -clock $min_clock_layer-M7

# ----------------------------------------------------------------------
# Partition row, PC0 west to PC7 east
# ----------------------------------------------------------------------

for {set index 0} {$index < 8} {incr index} {
  set inst [$block findInst u_pchan$index]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $pchan_cell} {
    error "u_pchan$index is not a $pchan_cell"
  }
  set x [expr {$first_x + $index * $pchan_pitch}]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($pchan_y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------
# Notch: no rows, no cells and no wires
# ----------------------------------------------------------------------

set notch_box [list 0 [expr {round($notch_y * $dbu)}] \
                    [expr {round($notch_x * $dbu)}] [expr {round($die_height * $dbu)}]]
lassign $notch_box notch_x0 notch_y0 notch_x1 notch_y1

# Rows keep the same two rows clear of the notch and its pins
set row_limit [expr {$notch_y0 - round($core_inset * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $row_limit} {
    continue
  }
  set site   [$row getSite]
  set name   [$row getName]
  set orient [$row getOrient]
  set row_y  [$box yMin]
  set sites  [expr {([$box xMax] - $notch_x1) / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $notch_x1 $row_y $orient HORIZONTAL $sites [$site getWidth]
}

odb::dbBlockage_create $block {*}$notch_box
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$notch_box
  }
}

# ----------------------------------------------------------------------
# Tile pins
# ----------------------------------------------------------------------

# Each pin is 0.192 um long and lies wholly inside the tile
set pin_inset 0.096

proc place_port {name layer_name x y} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [expr {[$layer getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  if {[$layer getDirection] eq "VERTICAL"} {
    set size [list $width 0.192]
  } else {
    set size [list 0.192 $width]
  }
  place_pin -pin_name $name -layer $layer_name -location [list $x $y] -pin_size $size
}

# PHY and TSV ports stand straight below or above their partition pin
set pchan_bottom [expr {round($pchan_y * $dbu)}]
set pchan_top    [expr {round($band_y * $dbu)}]
set placed       {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^pc(\d)_(.+)$} $name -> index pin_name]} {
    continue
  }
  set iterm [[$block findInst u_pchan$index] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "$name has no partition pin $pin_name"
  }
  set box    [$iterm getBBox]
  set x      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set mpin   [lindex [[$iterm getMTerm] getMPins] 0]
  set layer  [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] ne "VERTICAL"} {
    set layer M5
  }
  if {[$box yMin] <= $pchan_bottom} {
    place_port $name $layer $x $pin_inset
  } elseif {[$box yMax] >= $pchan_top && $x < $notch_x} {
    place_port $name $layer $x [expr {$notch_y - $pin_inset}]
  } elseif {[$box yMax] >= $pchan_top} {
    place_port $name $layer $x [expr {$die_height - $pin_inset}]
  } else {
    error "$name: partition pin $pin_name is on neither the south nor the north edge"
  }
  lappend placed $name
}

# Core clock in the middle of the north edge, test and reset ports beside it
set middle [expr {$die_width / 2.0}]
place_port clk_core M5 $middle [expr {$die_height - $pin_inset}]
lappend placed clk_core

set test_ports {}
foreach pattern {test_clk rst_n test_mode scan_en scan_in* scan_out*} {
  foreach port [get_ports $pattern] {
    lappend test_ports [get_name $port]
  }
}
set test_pitch 0.144
set slot 0
foreach name $test_ports {
  set offset [expr {($slot / 2 + 1) * ($slot % 2 ? -1 : 1)}]
  place_port $name M5 [expr {$middle + $offset * $test_pitch}] [expr {$die_height - $pin_inset}]
  lappend placed $name
  incr slot
}

# APB on the east edge, spread over the north band
set apb_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[lsearch -exact $placed $name] < 0} {
    lappend apb_ports $name
  }
}
set apb_y0    [expr {$band_y + 2.0}]
set apb_pitch [expr {($die_height - 2.0 - $apb_y0) / [llength $apb_ports]}]
set slot 0
foreach name [lsort -dictionary $apb_ports] {
  if {![regexp {^(apb_|pclk$|presetn$)} $name]} {
    error "port $name has no place in the floorplan"
  }
  place_port $name M4 [expr {$die_width - $pin_inset}] [expr {$apb_y0 + ($slot + 0.5) * $apb_pitch}]
  incr slot
}

# ----------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------

set report [open $report_dir/floorplan.txt w]
puts $report "hci_tile floorplan (um)"
puts $report [format "%-22s %9.3f x %8.3f" die $die_width $die_height]
puts $report [format "%-22s %9.3f x %8.3f" partition $pchan_width $pchan_height]
puts $report [format "%-22s %9.3f" partition_pitch $pchan_pitch]
puts $report [format "%-22s %9.3f" partition_channel $channel]
puts $report [format "%-22s %9.3f / %8.3f" west_east_ends $first_x [expr {$die_width - $first_x - 7 * $pchan_pitch - $pchan_width}]]
puts $report [format "%-22s %9.3f" south_strip $pchan_y]
puts $report [format "%-22s %9.3f to %6.3f" north_band_y $band_y $die_height]
puts $report [format "%-22s x 0 to %.3f, y %.3f to %.3f" notch $notch_x $notch_y $die_height]
for {set index 0} {$index < 8} {incr index} {
  set box [[$block findInst u_pchan$index] getBBox]
  puts $report [format "%-22s %9.3f %9.3f" u_pchan$index [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
close $report
puts [exec cat $report_dir/floorplan.txt]

write_db $build_dir/floorplan.odb
