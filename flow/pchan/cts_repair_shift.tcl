# ----------------------------------------------------------------------
# cts_repair_shift.tcl
# Hold repair in shift mode at SS and FF
# ----------------------------------------------------------------------

source flow/common/platform.tcl
source flow/common/vt.tcl
set_thread_count 4

set out_dir   $::env(PCHAN_BUILD)
set shift_sdc $::env(PCHAN_SHIFT_SDC)

suppress_message STA 1212
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [corner_libs $corner $vt_list] {
    read_liberty -corner $corner $lib
  }
}
read_db $out_dir/cts_func.odb

# The functional session holds scan_en and test_mode by case analysis, so
# only this one sees the shift paths and the capture paths on test_clk
set ::clock_tree_built 1
read_sdc $shift_sdc

source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
set_routing_layers -signal $min_signal_layer-M6 -clock $min_clock_layer-M6
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Routing took 5.7 ps of hold from scan_in[10] to a write sender scan
# input, which the placement estimate gave a 4 ps margin (run route-4)
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin 9
report_worst_slack -min -digits 1

detailed_placement
check_placement -verbose
global_connect
write_db $out_dir/cts.odb
