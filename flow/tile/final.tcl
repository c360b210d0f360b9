# ----------------------------------------------------------------------
# final.tcl
# Tile final database, DEF and netlist
# ----------------------------------------------------------------------

source flow/common/tile_platform.tcl
set_thread_count $thread_count

suppress_message STA 1212
foreach lib [corner_libs SS $vt_list] {
  read_liberty $lib
}
read_liberty $log_ram_lib
read_liberty [pchan_lib SS]
read_db $build_dir/hold_close.odb

# ----------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------

# The netlist keeps the partitions and the log macros as instances
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# After the outputs, so that a failing check still leaves them to debug
check_placement -verbose
report_design_area
