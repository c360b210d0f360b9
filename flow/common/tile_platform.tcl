# ----------------------------------------------------------------------
# tile_platform.tcl
# Tile views, boxes and settings over the kit's
# ----------------------------------------------------------------------

source flow/common/platform.tcl
source flow/common/vt.tcl

set build_dir    build/hci_tile
set report_dir   $build_dir/reports
set thread_count 4
file mkdir $report_dir

# ----------------------------------------------------------------------
# Boxes: log macros and hardened partitions
# ----------------------------------------------------------------------

set log_ram_cell fakeregfile_64x64
set log_ram_lef  $kit_dir/lef/$log_ram_cell.lef
set log_ram_lib  $lib_dir/$log_ram_cell.lib

set pchan_cell   hci_pchan
set pchan_views  build/hci_pchan/views
if {[info exists ::env(TILE_PCHAN_VIEWS)]} {
  set pchan_views $::env(TILE_PCHAN_VIEWS)
}
set pchan_lef    $pchan_views/$pchan_cell.lef

# Sessions in shift mode read the partition's model of both modes.
# Functional sessions read its functional model, in which test_clk is a
# plain input, since the timer's setup check counts the parked test_clk
# pins as unclocked and every input that they constrain as unconstrained.
proc pchan_lib {corner {mode func}} {
  if {$mode eq "shift"} {
    return $::pchan_views/${::pchan_cell}_$corner.lib
  }
  return $::pchan_views/func/${::pchan_cell}_$corner.lib
}

# ----------------------------------------------------------------------
# Cells of the tile flow
# ----------------------------------------------------------------------

set vt_tag       [dict get $vt_suffix $vt_primary]
set buffer_cell  BUFx2_ASAP7_75t_$vt_tag
set port_buffer  BUFx4_ASAP7_75t_$vt_tag
