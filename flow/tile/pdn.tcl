# ----------------------------------------------------------------------
# pdn.tcl
# Tile power grid and bump feed points
# ----------------------------------------------------------------------

source flow/common/tile_platform.tcl
set_thread_count $thread_count

read_db $build_dir/macros.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Top cells: rails and M5 straps under an M8 and M9 mesh
# ----------------------------------------------------------------------

# M5 straps climb to M8 through landings on M6 and M7, which leaves M7
# to the clock trunk and the feed-throughs. An offset gives the centre
# of a pair's first (VSS) strap. One M8 strap of each net crosses the
# 6 um strip below the partitions, which leaves room for 1 um straps
# only. M5 runs past the outer rails to the die edge, so that their vias
# keep their enclosure. The M9 straps are the tile's supply pins.
define_pdn_grid -name tile -voltage_domains CORE -pins M9
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300 -extend_to_boundary
add_pdn_stripe -grid tile -layer M8 -width 1.0   -spacing 1.0   -pitch 8.0 -offset 1.0
add_pdn_stripe -grid tile -layer M9 -width 1.6   -spacing 2.4   -pitch 8.0 -offset 1.0

# Cut pitches keep V5 to V8 clear of the deck's cut spacing
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M8} -cut_pitch 0.114
add_pdn_connect -grid tile -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------
# Partitions and log macros
# ----------------------------------------------------------------------

# The partitions' supply pins are M6 straps, joined from the M9 straps
define_pdn_grid -name pchan -macro -cells $pchan_cell -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid pchan -layers {M6 M9} -cut_pitch 0.114

# The log macros' supply pins are M4 bars, crossed by the tile's M5 straps
define_pdn_grid -name log -macro -cells $log_ram_cell -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid log -layers {M4 M5}

pdngen

# The grid's connectivity is checked at placement, once with every cell
# in place, because check_power_grid takes minutes at this size

# ----------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------

# The base die's supply bumps are assumed on a 50 um grid centred on the
# tile, VDD and VSS alternating, each with a 16 um pad. Every M9 strap
# under a pad gets three feed points for sign-off's drop analysis.
set bump_pitch 50.0
set pad_size   16.0
set die        [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set columns    [expr {int(floor(($die_width - $pad_size) / $bump_pitch)) + 1}]
set rows       [expr {int(floor(($die_height - $pad_size) / $bump_pitch)) + 1}]
set x0         [expr {($die_width - ($columns - 1) * $bump_pitch) / 2.0}]
set y0         [expr {($die_height - ($rows - 1) * $bump_pitch) / 2.0}]

set notch {}
foreach blockage [$block getBlockages] {
  set notch [$blockage getBBox]
}

set m9_straps [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      dict lappend m9_straps $net [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
}

set bumps   [open $build_dir/bumps.csv w]
set sources [dict create VDD {} VSS {}]
puts $bumps "net,x_um,y_um,feed_points"
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x   [expr {$x0 + $column * $bump_pitch}]
    set y   [expr {$y0 + $row * $bump_pitch}]
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    if {$notch ne "" && $x * $dbu < [$notch xMax] && $y * $dbu > [$notch yMin]} {
      continue
    }
    set points 0
    foreach strap [dict get $m9_straps $net] {
      lassign $strap sx0 sy0 sx1 sy1
      set sx [expr {($sx0 + $sx1) / 2.0 / $dbu}]
      if {abs($sx - $x) > $pad_size / 2.0} {
        continue
      }
      foreach dy {-6.0 0.0 6.0} {
        set py [expr {$y + $dy}]
        if {$py * $dbu > $sy0 && $py * $dbu < $sy1} {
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
}
close $bumps

set toml [open $build_dir/power_sources.toml w]
puts $toml "# Bump feed points of hci_tile, written by flow/tile/pdn.tcl"
puts $toml "\[power\]"
foreach net {VDD VSS} {
  puts $toml "sources.$net = \[\n  [join [dict get $sources $net] ",\n  "]\n\]"
}
close $toml

write_db $build_dir/pdn.odb
