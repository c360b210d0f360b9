# ----------------------------------------------------------------------
# stitch.tcl
# Partition scan chains on the placed design
# ----------------------------------------------------------------------

source flow/common/platform.tcl
source flow/common/vt.tcl
set_thread_count 2

set out_dir $::env(PCHAN_BUILD)
set rpt_dir $out_dir/reports
file mkdir $rpt_dir

suppress_message STA 1212
foreach lib [corner_libs SS $vt_list] {
  read_liberty $lib
}
read_db $out_dir/place.odb
read_sdc $::env(PCHAN_SDC)
source $kit_dir/setRC.tcl
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------

set chain_count   16
set chain_first   0
set lockup_master DLLx1_ASAP7_75t_R
set chain_report  $rpt_dir/stitch.txt
set chain_list    $out_dir/scan_chains.txt

# Chains enter on the core root. A lane flop first in a chain took a
# hold buffer of 190 ps on its scan input in shift mode, which broke
# the scan input budget in functional mode.
set largest_root_first 1
source flow/common/scan_stitch.tcl

# ----------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------

# Chains run from the pins at the middle of the north edge out to both
# ends of the partition, so those wires get buffers here
estimate_parasitics -placement
repair_design
detailed_placement
global_connect

write_db $out_dir/stitch.odb
write_verilog $out_dir/stitch.v
