# ----------------------------------------------------------------------
# stitch.tcl
# Tile scan chains through the top's own flops
# ----------------------------------------------------------------------

source flow/common/tile_platform.tcl
set_thread_count 2

suppress_message STA 1212
foreach lib [corner_libs SS $vt_list] {
  read_liberty $lib
}
read_liberty $log_ram_lib
read_liberty [pchan_lib SS]
read_db $build_dir/place.odb
read_sdc $::env(TILE_SDC)
source $kit_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-M7 -clock $min_clock_layer-M7

# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------

# Chains 0 to 15 pass the partitions in order through the RTL's own
# connections, so only chains 16 to 23 are stitched here
set chain_count   8
set chain_first   16
set lockup_master DLLx1_ASAP7_75t_R
set chain_report  $report_dir/stitch.txt
set chain_list    $build_dir/scan_chains.txt

# Chain 22 holds the APB registers on pclk. Each chain starts and ends on
# clk_core registers, so that the scan ports, timed on clk_core, never
# meet a register of another clock.
set largest_root_ends 1
source flow/common/scan_stitch.tcl

# A lockup latch is clocked by the flop that launches into it, and the
# tree builder hangs it on that flop's leaf. Placed beside the next
# flop, as the common stitch does, chain 23's latches stood 86 and
# 121 um from their leaf buffers and read 110.1 and 82.6 ps of clock
# slew at TT against 60 (run tile-route-13). Each stands beside its
# launching flop here, so that the long wire is the latch's output.
proc place_lockups_beside_launch {lockups} {
  set moved 0
  foreach entry $lockups {
    lassign $entry name launching capturing
    set latch [$::block findInst $name]
    if {$latch eq "NULL"} {
      error "lockup latch $name not found"
    }
    set driver [net_driver [[$latch findITerm D] getNet]]
    if {$driver eq "" || [plain_name [[$driver getInst] getName]] ne $launching} {
      error "lockup latch $name is not driven by its launching flop $launching"
    }
    set flop [$driver getInst]
    $latch setLocation {*}[inst_center $flop]
    $latch setPlacementStatus PLACED
    incr moved
  }
  return $moved
}
set lockups_moved [place_lockups_beside_launch $lockups]
puts "Lockup latches placed beside their launching flop: $lockups_moved"

# ----------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------

# The scan pins stand at the middle of the north edge and the chains
# reach both ends of the tile, so those wires get buffers here
estimate_parasitics -placement
repair_design
detailed_placement
global_connect

write_db $build_dir/stitch.odb
write_verilog $build_dir/stitch.v
