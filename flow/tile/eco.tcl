# ----------------------------------------------------------------------
# eco.tcl
# Tile's last misses closed by flavour swaps on the routed database
# ----------------------------------------------------------------------

source flow/common/tile_platform.tcl
set_thread_count $thread_count

set eco_mode   $::env(TILE_ECO_MODE)
set eco_input  $build_dir/$::env(TILE_ECO_INPUT).odb
set eco_output $build_dir/$::env(TILE_ECO_OUTPUT).odb
set eco_sdc    $::env(TILE_SDC)
set eco_window pc*_rd_*
set eco_report $report_dir/eco_swap_$eco_mode.txt
set eco_spef   $report_dir/eco_swap_$eco_mode.spef

# Hold is repaired up to 1 ps above zero: the shift-mode round read
# +0.1 ps on pc1_tsv_rd_lane1[31] into u_pchan1 in its own session, and
# sign-off read -0.4 ps on the same path (run tile-route-11)
set eco_hold_aim 1.0

# The log macro has a typical model only, read at both corners
proc eco_read_libs {corner} {
  foreach lib [corner_libs $corner $::vt_list] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $::log_ram_lib
  read_liberty -corner $corner [pchan_lib $corner $::eco_mode]
}

source flow/common/eco_swap.tcl
