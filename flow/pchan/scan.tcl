# ----------------------------------------------------------------------
# scan.tcl
# Partition scan flops on the powered floorplan
# ----------------------------------------------------------------------

source flow/common/platform.tcl
set_thread_count 4

set out_dir $::env(PCHAN_BUILD)
set rpt_dir $out_dir/reports
read_db $out_dir/pdn.odb

set scan_report $rpt_dir/scan.txt
source flow/common/scan_swap.tcl

write_db $out_dir/scan.odb
