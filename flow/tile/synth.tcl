# ----------------------------------------------------------------------
# synth.tcl
# Tile synthesis at the slow corner, partitions as boxes
# ----------------------------------------------------------------------

yosys -import
source flow/common/tile_platform.tcl

set top       hci_tile
set rtl_files $::env(TILE_RTL)

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

set slow_libs [corner_libs SS $vt_list]
foreach lib $slow_libs {
  read_liberty -lib $lib
}
read_liberty -lib $log_ram_lib

set map_libs {}
foreach lib $slow_libs {
  if {![string match *_SEQ_* $lib]} {
    lappend map_libs -liberty $lib
  }
}
set flop_lib [lsearch -inline [corner_libs SS $vt_primary] *_SEQ_*]

set dont_use {}
foreach pattern $dont_use_cells {
  lappend dont_use -dont_use $pattern
}

# ----------------------------------------------------------------------
# Read and elaborate
# ----------------------------------------------------------------------

# The partition is elaborated alone and kept as a box of its ports, as
# its Liberty view has them, so the tile never holds its logic.
read_slang -j $thread_count --top $pchan_cell --ignore-assertions {*}$rtl_files
blackbox $pchan_cell

set tile_files [lsearch -all -inline -not $rtl_files rtl/$pchan_cell.sv]
read_slang -j $thread_count --top $top --ignore-assertions {*}$tile_files
setattr -unset init
hierarchy -check -top $top

set map_dir $build_dir
source flow/common/synth_map.tcl

# ----------------------------------------------------------------------
# Netlist and cell report
# ----------------------------------------------------------------------

write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v

set stat_args {}
foreach lib $slow_libs {
  lappend stat_args -liberty $lib
}
tee -q -o $report_dir/synth_stat.txt stat {*}$stat_args -liberty $log_ram_lib

proc count_cells {pattern} {
  set answer [tee -q -s result.string select -count $pattern]
  return [lindex $answer 0]
}

# Own cells are those of the kit's library, boxes aside
set total [count_cells t:*_ASAP7_75t_*]
set handle [open $report_dir/synth_cells.txt w]
puts $handle [format "%-24s %8s %8s" Group Cells Share]
foreach {group pattern} {
  LVT              t:*_ASAP7_75t_L
  RVT              t:*_ASAP7_75t_R
  SLVT             t:*_ASAP7_75t_SL
  Flops            t:DFF*
  "Clock gates"    t:ICG*
  Ties             t:TIE*
  Buffers          t:BUF*
  Inverters        t:INV*
} {
  set count [count_cells $pattern]
  set share [expr {$total ? 100.0 * $count / $total : 0.0}]
  puts $handle [format "%-24s %8d %7.1f%%" $group $count $share]
}
puts $handle [format "%-24s %8d" "Own cells" $total]
puts $handle [format "%-24s %8d" "Log macros" [count_cells t:$log_ram_cell]]
puts $handle [format "%-24s %8d" "Partitions" [count_cells t:$pchan_cell]]
close $handle

if {[count_cells t:$log_ram_cell] != 32 || [count_cells t:$pchan_cell] != 8} {
  error "the tile must hold 32 log macros and 8 partitions"
}

set slvt_pct [expr {$total ? 100.0 * [count_cells t:*_ASAP7_75t_SL] / $total : 0.0}]
if {$slvt_pct > $slvt_max_pct} {
  puts "WARNING: SLVT share [format %.1f $slvt_pct]% is above $slvt_max_pct%"
}
