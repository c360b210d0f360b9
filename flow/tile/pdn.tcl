# ----------------------------------------------------------------------
# pdn.tcl
# Tile power grid and bump feed points
# ----------------------------------------------------------------------

source flow/common/tile_platform.tcl
set_thread_count $thread_count

read_db $build_dir/macros.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Floorplan objects
# ----------------------------------------------------------------------

set core       [$block getCoreArea]
set core_x     [microns [$core xMin]]
set core_y     [microns [$core yMin]]
set pchan_box  [[$block findInst u_pchan0] getBBox]
set pchan_x    [microns [$pchan_box xMin]]
set pchan_y    [microns [$pchan_box yMin]]
set pchan_step [expr {[microns [[[$block findInst u_pchan1] getBBox] xMin]] - $pchan_x}]

set notch {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] == 0 && [$box yMax] == [[$block getDieArea] yMax]} {
    set notch $box
  }
}
if {$notch eq ""} {
  error "no notch blockage in the northwest corner"
}

# ----------------------------------------------------------------------
# Top cells: rails, M5 straps, M8 and M9 mesh
# ----------------------------------------------------------------------

# Both mesh layers take a pitch of the partition step over 24, so each
# partition sees the same M9 straps and the same stacks onto its M6
# pins. VDD and VSS alternate at half that pitch.
set mesh_pitch [expr {$pchan_step / 24.0}]
set mesh_width 1.6
set mesh_space [expr {$mesh_pitch / 2.0 - $mesh_width}]
if {round($pchan_step * $dbu) % 48 != 0} {
  error "partition step of $pchan_step um is not a whole number of half mesh pitches"
}
set m9_offset [expr {fmod($pchan_x - $core_x + $mesh_pitch / 4.0, $mesh_pitch)}]

# M8 is cut over the partitions, so its straps are placed by the strip
# below them. The strip holds one full strap, centred in it, and the
# grid adds a narrower strap of the other rail beside it.
set pchan_halo 0.5
set strip_top  [expr {$pchan_y - $pchan_halo}]
set m8_offset  [expr {($strip_top - $core_y) / 2.0}]

# The stacks from M5 to M8 and from the partitions' M6 pins to M9 land
# on M6 and M7, whose width the deck holds to 0.64 um across the wire.
# Six rows of cuts at 114 nm give M6 landings of 0.624 um, and four
# columns give M7 landings of 0.630 um. Denser cuts break the via width
# rules on V6, and wider M5 straps give M4 landings of an even multiple
# of the M4 width.
set cut_pitch  0.114
set stack_rows 6
set stack_cols 4

# M5 pairs at 1.2 um feed the rails of the dense register channels
# between the log macros, at the cost of about a quarter of the M5
# tracks. M5 runs past the outer rails to the die edge, so that their
# vias keep their enclosure.
set m5_pitch   1.2

define_pdn_grid -name tile -voltage_domains CORE -pins M9
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.300 \
  -extend_to_boundary
add_pdn_stripe -grid tile -layer M8 -width $mesh_width -spacing $mesh_space \
  -pitch $mesh_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid tile -layer M9 -width $mesh_width -spacing $mesh_space \
  -pitch $mesh_pitch -offset $m9_offset -starts_with POWER

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M8} -cut_pitch $cut_pitch -max_rows $stack_rows
add_pdn_connect -grid tile -layers {M8 M9} -cut_pitch $cut_pitch

# ----------------------------------------------------------------------
# Partitions and log macros
# ----------------------------------------------------------------------

# The partitions' supply pins are M6 pairs, a VDD and a VSS strap side
# by side, joined from the M9 straps. M8 over a partition stands in the
# middle of the gap between two pairs, over 1.3 um from the stack
# landings on the pins, one strap of a rail in every second gap. The
# halo lets the M5 straps reach the first rail above the partitions.
set pin_bottoms {}
set pin_tops    {}
foreach name {VDD VSS} {
  foreach mpin [[[[ord::get_db] findMaster $pchan_cell] findMTerm $name] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend pin_bottoms [microns [$box yMin]]
      lappend pin_tops    [microns [$box yMax]]
    }
  }
}
set pin_bottoms     [lsort -real $pin_bottoms]
set pin_tops        [lsort -real $pin_tops]
set pchan_pin_pitch [expr {[lindex $pin_bottoms 2] - [lindex $pin_bottoms 0]}]
set pchan_m8_offset [expr {([lindex $pin_tops 1] + [lindex $pin_bottoms 2]) / 2.0}]
define_pdn_grid -name pchan -macro -cells $pchan_cell -voltage_domains CORE \
  -halo [lrepeat 4 $pchan_halo]
add_pdn_stripe -grid pchan -layer M8 -width $mesh_width -spacing [expr {$pchan_pin_pitch - $mesh_width}] \
  -pitch [expr {2 * $pchan_pin_pitch}] -offset $pchan_m8_offset -starts_with POWER
add_pdn_connect -grid pchan -layers {M6 M9} -cut_pitch $cut_pitch -max_columns $stack_cols
add_pdn_connect -grid pchan -layers {M8 M9} -cut_pitch $cut_pitch

# The log macros' supply pins are M4 bars, crossed by the tile's M5 straps
define_pdn_grid -name log -macro -cells $log_ram_cell -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid log -layers {M4 M5}

pdngen

# The grid's connectivity is checked at placement, once with every cell
# in place, because check_power_grid takes minutes at this size

# ----------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------

# Supply bumps stand on a 50 um grid from the tile's southwest corner,
# VDD and VSS alternating, each with a 16 um pad. The rows keep the
# middle row's pads below the notch. A bump whose pad would reach into
# the notch is left out. Every M9 strap of its own rail wholly under a
# pad gets feed points at 2 um steps along the pad.
set bump_pitch 50.0
set pad_size   16.0
set bump_x0    20.0
set bump_y0    10.0
set feed_steps {-7.0 -5.0 -3.0 -1.0 1.0 3.0 5.0 7.0}

set die        [$block getDieArea]
set die_width  [microns [$die xMax]]
set die_height [microns [$die yMax]]
set notch_x    [microns [$notch xMax]]
set notch_y    [microns [$notch yMin]]

set m9_straps [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      dict lappend m9_straps $net [list [microns [$wire xMin]] [microns [$wire yMin]] \
                                        [microns [$wire xMax]] [microns [$wire yMax]]]
    }
  }
}

# Feed points of one bump on the M9 straps of its rail under its pad
proc add_bump {net x y} {
  global m9_straps sources feed_steps half bumps
  set points 0
  foreach strap [dict get $m9_straps $net] {
    lassign $strap sx0 sy0 sx1 sy1
    if {$sx0 < $x - $half || $sx1 > $x + $half} {
      continue
    }
    set sx [expr {($sx0 + $sx1) / 2.0}]
    foreach step $feed_steps {
      set py [expr {$y + $step}]
      if {$py > $sy0 && $py < $sy1} {
        dict lappend sources $net [format {["M9", %.3f, %.3f]} $sx $py]
        incr points
      }
    }
  }
  if {$points == 0} {
    error "bump at $x $y has no $net strap under it"
  }
  puts $bumps [format "%s,%.3f,%.3f,%d" $net $x $y $points]
}

set bumps   [open $build_dir/bumps.csv w]
set sources [dict create VDD {} VSS {}]
puts $bumps "net,x_um,y_um,feed_points"
set half [expr {$pad_size / 2.0}]
for {set column 0} {$bump_x0 + $column * $bump_pitch + $half <= $die_width} {incr column} {
  for {set row 0} {$bump_y0 + $row * $bump_pitch + $half <= $die_height} {incr row} {
    set x   [expr {$bump_x0 + $column * $bump_pitch}]
    set y   [expr {$bump_y0 + $row * $bump_pitch}]
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    if {$x - $half < $notch_x && $y + $half > $notch_y} {
      continue
    }
    add_bump $net $x $y
  }
}

# The notch takes the top row's bumps west of it, so the log macros
# beside its east edge are fed from the east and the south alone. Two
# more bumps stand half a pitch east of the first column clear of the
# notch: the other rail's in the top row and the column's own rail's
# half a pitch lower. Without them the drop there was 3.74% on VSS and
# 2.61% on VDD (run tile-route-6).
set column  [expr {int(ceil(($notch_x + $half - $bump_x0) / $bump_pitch))}]
set top_row [expr {int(floor(($die_height - $half - $bump_y0) / $bump_pitch))}]
set x       [expr {$bump_x0 + ($column + 0.5) * $bump_pitch}]
set y       [expr {$bump_y0 + $top_row * $bump_pitch}]
set own     [expr {($column + $top_row) % 2 ? "VSS" : "VDD"}]
set other   [expr {$own eq "VDD" ? "VSS" : "VDD"}]
add_bump $other $x $y
add_bump $own   $x [expr {$y - $bump_pitch / 2.0}]
close $bumps

set toml [open $build_dir/power_sources.toml w]
puts $toml "# Bump feed points of hci_tile, written by flow/tile/pdn.tcl"
puts $toml "\[power\]"
foreach net {VDD VSS} {
  puts $toml "sources.$net = \[\n  [join [dict get $sources $net] ",\n  "]\n\]"
}
close $toml

write_db $build_dir/pdn.odb
