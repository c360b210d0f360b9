# ----------------------------------------------------------------------
# cts_repair.tcl
# Timing repair after the tree at SS and FF
# ----------------------------------------------------------------------

source flow/common/platform.tcl
source flow/common/vt.tcl
set_thread_count 4

set out_dir $::env(PCHAN_BUILD)
set sdc     $::env(PCHAN_SDC)

# Both corners are loaded for repair. Figures are judged one corner a
# session by cts_report.tcl.
suppress_message STA 1212
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [corner_libs $corner $vt_list] {
    read_liberty -corner $corner $lib
  }
}
read_db $out_dir/cts_balanced.odb

# Port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $sdc

source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

# The kit's hold buffers are freed for repair. With plain buffers alone
# the write capture inputs took 2,668 of them.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
set_routing_layers -signal $min_signal_layer-M6 -clock $min_clock_layer-M6

# The read window is matched by hand in the tree stage at one corner.
# With two corners loaded, rdqs gets a latency mixed from both, so repair
# would move the launch outputs against a strobe that does not exist.
# The exception lives in this session alone, and the window is judged
# per corner afterwards.
set_false_path -to [get_ports rd_*]

estimate_parasitics -placement

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Routing lengthens the long control nets (lane_open, the lanes' scan
# outputs) past the placement estimate, by up to 140 ps of slew at SS.
# A 60 um net from a write sender register to the CRC logic still came
# out at 0.341 ns against 0.32 ns once routed (run route-4), so no net
# runs longer than 40 um unbuffered.
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 40
repair_timing -setup -setup_margin 5 -repair_tns 100

# Hold margin for the flat timing of the tile, where hold inside a block
# reads a few picoseconds worse than alone. Hold repair keeps setup: left
# free, it put an HB4 (150 ps at SS) on log read inputs to win 6 ps at FF
# and left them 37 ps short at SS (run route-3).
repair_timing -hold -hold_margin 6

# Setup once more after the hold buffers
repair_timing -setup -setup_margin 5 -repair_tns 100

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

write_db $out_dir/cts_func.odb
