# ----------------------------------------------------------------------
# eco_swap.tcl
# Partition's last misses closed by flavour swaps on the trimmed database
# ----------------------------------------------------------------------

source flow/common/platform.tcl
source flow/common/vt.tcl
set_thread_count 4

set out_dir    $::env(PCHAN_BUILD)
set eco_input  $out_dir/trim.odb
set eco_output $out_dir/eco.odb
set eco_sdc    $::env(PCHAN_SDC)
set eco_window rd_*
set eco_report $out_dir/reports/eco_swap.txt
set eco_spef   $out_dir/reports/eco_swap.spef

proc eco_read_libs {corner} {
  foreach lib [corner_libs $corner $::vt_list] {
    read_liberty -corner $corner $lib
  }
}

source flow/common/eco_swap.tcl
