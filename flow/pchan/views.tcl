# ----------------------------------------------------------------------
# views.tcl
# Abstract LEF and timing model of one corner
# ----------------------------------------------------------------------

source flow/common/platform.tcl
source flow/common/vt.tcl
source flow/common/extract.tcl
source flow/common/slew_model.tcl
set_thread_count 4

set out_dir   $::env(PCHAN_BUILD)
set views_dir $out_dir/views
set corner    $::env(PCHAN_CORNER)
set mode      $::env(PCHAN_VIEWS_MODE)
set mode_dir  $views_dir/$mode
file mkdir $mode_dir

# One corner a session: with several loaded, every model would get the
# slow corner's clock-to-output.
suppress_message STA 1212
foreach lib [corner_libs $corner $vt_list] {
  read_liberty $lib
}
read_db $::env(PCHAN_VIEWS_INPUT)

# write_timing_model counts a port's driving cell into every arc, which
# the top would then count again. The SDC is read with set_driving_cell
# turned into a no-op for this session alone.
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell {args} {}

# Without the forwarded strobe, rdqs and the read launch ports get plain
# arcs from clk_core, which the top forwards again. As a generated clock
# rdqs would be a clock pin of its own with no arc from clk_core.
set ::writing_views 1
read_sdc $::env(PCHAN_SDC)

# In shift mode rdqs forwards test_clk, and is made a plain output of
# test_clk for the same reason
if {$mode eq "shift"} {
  delete_generated_clock [get_clocks rdqs]
  set_output_delay 0 -clock test_clk [get_ports rdqs]
  set slew_model_parked {clk_core wdqs0 wdqs1 wdqs2 wdqs3 test_mode}
}

# A routed partition is extracted and its clocks propagated, so that the
# arcs carry the built tree's latency. The functional session's SPEF is
# the one handed off.
set spef_dir [expr {$mode eq "func" ? $views_dir : $mode_dir}]
source $kit_dir/setRC.tcl
set clock_net [[[ord::get_db_block] findBTerm clk_core] getNet]
if {[$clock_net getWire] ne "NULL"} {
  set_propagated_clock [all_clocks]
  extract_for_timing $spef_dir/hci_pchan_$corner.spef
} else {
  estimate_parasitics -placement
}

# Timing model indexed by the input slews, with the derates' cost in the
# input constraints (slew_model.tcl)
write_slew_model hci_pchan_$corner $mode_dir/hci_pchan_$corner.lib $mode_dir/slew_grid

if {$corner eq "SS" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/hci_pchan.lef
}
