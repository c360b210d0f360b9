# ----------------------------------------------------------------------
# scan.tcl
# Tile scan flops on the powered floorplan
# ----------------------------------------------------------------------

source flow/common/tile_platform.tcl
set_thread_count $thread_count

read_db $build_dir/pdn.odb

# The partition's swap, by the same odb method. Chains 16 to 23 through
# the top's own flops are stitched after global placement.
set scan_report $report_dir/scan.txt
source flow/common/scan_swap.tcl

write_db $build_dir/scan.odb
