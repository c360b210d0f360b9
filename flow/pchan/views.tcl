# ----------------------------------------------------------------------
# views.tcl
# Abstract LEF and timing model of one corner
# ----------------------------------------------------------------------

source flow/common/platform.tcl
source flow/common/vt.tcl
set_thread_count 4

set out_dir   $::env(PCHAN_BUILD)
set views_dir $out_dir/views
set corner    $::env(PCHAN_CORNER)
file mkdir $views_dir

# One corner a session: with several loaded, every model would get the
# slow corner's clock-to-output.
suppress_message STA 1212
foreach lib [corner_libs $corner $vt_list] {
  read_liberty $lib
}
read_db $out_dir/stitch.odb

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

source $kit_dir/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name hci_pchan_$corner $views_dir/hci_pchan_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/hci_pchan.lef
}
