# ----------------------------------------------------------------------
# macros.tcl
# Log macro placement from the data flow, rows and taps
# ----------------------------------------------------------------------

source flow/common/tile_platform.tcl
set_thread_count $thread_count

read_db $build_dir/floorplan.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value grid direction} {
  set steps [expr {$value / $grid}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {round($steps) * $grid}]
}

# ----------------------------------------------------------------------
# Pseudo-channel and lane of each log macro
# ----------------------------------------------------------------------

# A macro's read data reaches log_rd_data[64L+k] of its partition
# through at most a few registers and buffers.
proc log_owner {macro} {
  set frontier [list [[$macro findITerm rdata_out\[0\]] getNet]]
  for {set depth 0} {$depth < 8} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {[regexp {^u_pchan(\d)$} [$inst getName] -> index] && [regexp {^log_rd_data\[(\d+)\]$} $pin -> bit]} {
          return [list $index [expr {$bit / 64}]]
        }
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  error "[$macro getName] does not reach a partition's log_rd_data"
}

set logs [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $log_ram_cell} {
    continue
  }
  lassign [log_owner $inst] index lane
  if {[dict exists $logs $index $lane]} {
    error "lane $lane of pseudo-channel $index has two macros"
  }
  dict set logs $index $lane $inst
}
for {set index 0} {$index < 8} {incr index} {
  for {set lane 0} {$lane < 4} {incr lane} {
    if {![dict exists $logs $index $lane]} {
      error "lane $lane of pseudo-channel $index has no macro"
    }
  }
}

# ----------------------------------------------------------------------
# Log geometry
# ----------------------------------------------------------------------

set log_master   [$db findMaster $log_ram_cell]
set macro_width  [microns [$log_master getWidth]]
set macro_height [microns [$log_master getHeight]]

# y on the common grid of rows (0.27 um) and M4 tracks (0.048 um), so
# that the macros' M4 pins sit on tracks; x on sites and M5 tracks.
set macro_x_grid   0.432
set macro_y_grid   2.160
set register_gap   13.0
set back_gap       2.5
set row_gap        2.0
set keepout        1.0

set pair_width [expr {2 * $macro_width + $register_gap}]
set log_width  [expr {2 * $pair_width + $back_gap}]

# The first macro row starts at the notch's south edge, above the
# channel that carries PC0's log buses. PC0's log takes a second row.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] == 0 && [$box yMax] == [[$block getDieArea] yMax]} {
    set notch_x [microns [$box xMax]]
    set notch_y [microns [$box yMin]]
  }
}
set row1_y [snap $notch_y $macro_y_grid up]
set row2_y [snap [expr {$row1_y + $macro_height + $row_gap}] $macro_y_grid up]
if {$row2_y + $macro_height + $keepout > [microns [[$block getDieArea] yMax]]} {
  error "the second macro row does not fit below the north edge"
}

# ----------------------------------------------------------------------
# Placement: two facing pairs per pseudo-channel
# ----------------------------------------------------------------------

# Lanes 0 and 1 form the west pair and lanes 2 and 3 the east pair.
# In each pair the MY macro has its pins on its east edge and the R0
# macro on its west edge, so both face the register channel between
# them. The clock pins wclk and rclk face that channel too, where the
# register tree will later drive them instead of the macro tree.
set pair_offsets {}
foreach offset [list 0.0 [expr {$macro_width + $register_gap}] \
                     [expr {$pair_width + $back_gap}] [expr {$pair_width + $back_gap + $macro_width + $register_gap}]] {
  lappend pair_offsets [snap $offset $macro_x_grid up]
}
set orients {MY R0 MY R0}

set report [open $report_dir/macros.txt w]
puts $report [format "%-28s %4s %4s %6s %9s %9s" instance pc lane orient x y]

# PC1's log moves east of the notch when its partition ends short of it
set row_extents [dict create $row1_y {} $row2_y {}]
for {set index 0} {$index < 8} {incr index} {
  if {$index == 0} {
    set log_x [snap [expr {$notch_x + $keepout}] $macro_x_grid up]
    set log_y $row2_y
  } else {
    set box   [[$block findInst u_pchan$index] getBBox]
    set log_x [snap [expr {max([microns [$box xMax]] - $log_width, $notch_x + $keepout)}] $macro_x_grid up]
    set log_y $row1_y
  }
  foreach extent [dict get $row_extents $log_y] {
    lassign $extent other_x0 other_x1
    if {$log_x < $other_x1 + $keepout && $other_x0 < $log_x + $log_width + $keepout} {
      error "the log of pseudo-channel $index overlaps another log"
    }
  }
  dict lappend row_extents $log_y [list $log_x [expr {$log_x + $log_width}]]
  for {set lane 0} {$lane < 4} {incr lane} {
    set inst   [dict get $logs $index $lane]
    set x      [expr {$log_x + [lindex $pair_offsets $lane]}]
    set orient [lindex $orients $lane]
    place_macro -macro_name [$inst getName] -location [list $x $log_y] -orientation $orient -exact
    set box [$inst getBBox]
    puts $report [format "%-28s %4d %4d %6s %9.3f %9.3f" [$inst getName] $index $lane $orient [microns [$box xMin]] [microns [$box yMin]]]
    if {abs([microns [$box xMin]] - $x) > 0.0005 || abs([microns [$box yMin]] - $log_y) > 0.0005} {
      error "[$inst getName] landed at [microns [$box xMin]] [microns [$box yMin]], not $x $log_y"
    }
    $inst setPlacementStatus FIRM
  }
}
close $report
puts [exec cat $report_dir/macros.txt]

# ----------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------

# Every partition and macro has a halo of the keep-out, and rows end
# there. The gap between the backs of two pairs keeps no row at all.
set keepout_dbu [expr {round($keepout * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $keepout_dbu $keepout_dbu $keepout_dbu $keepout_dbu
  }
}

tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $keepout \
  -halo_width_y $keepout \
  -row_min_width 4.0

write_db $build_dir/macros.odb
