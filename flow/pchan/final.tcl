# ----------------------------------------------------------------------
# final.tcl
# Partition final database, DEF and netlist
# ----------------------------------------------------------------------

source flow/common/platform.tcl
source flow/common/vt.tcl
set_thread_count 4

set out_dir $::env(PCHAN_BUILD)
set rpt_dir $out_dir/reports

suppress_message STA 1212
foreach lib [corner_libs SS $vt_list] {
  read_liberty $lib
}
read_db $out_dir/eco.odb

# ----------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------

write_db      $out_dir/final.odb
write_def     $out_dir/final.def
write_verilog $out_dir/final.v

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# After the outputs, so that a failing check still leaves them to debug
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
report_design_area
