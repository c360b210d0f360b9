# ----------------------------------------------------------------------
# synth.tcl
# Partition synthesis at the slow corner
# ----------------------------------------------------------------------

yosys -import

source flow/common/platform.tcl
source flow/common/vt.tcl

set top     hci_pchan
set out_dir $::env(PCHAN_BUILD)
set rpt_dir $out_dir/reports
file mkdir $rpt_dir

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

set slow_libs [corner_libs SS $vt_list]
foreach lib $slow_libs {
  read_liberty -lib $lib
}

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

read_slang -j 4 --top $top --ignore-assertions {*}$::env(PCHAN_RTL)
setattr -unset init
hierarchy -check -top $top

set map_dir $out_dir
source flow/common/synth_map.tcl

# ----------------------------------------------------------------------
# Netlist and cell report
# ----------------------------------------------------------------------

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v

set stat_args {}
foreach lib $slow_libs {
  lappend stat_args -liberty $lib
}
tee -q -o $rpt_dir/synth_stat.txt stat {*}$stat_args

proc count_cells {pattern} {
  set answer [tee -q -s result.string select -count $pattern]
  return [lindex $answer 0]
}

set total [count_cells t:*]
set handle [open $rpt_dir/synth_cells.txt w]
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
puts $handle [format "%-24s %8d" Total $total]
set stat_handle [open $rpt_dir/synth_stat.txt]
set stat_text [read $stat_handle]
close $stat_handle
if {[regexp {Chip area for module '[^']+': ([0-9.]+)} $stat_text -> area]} {
  puts $handle [format "%-24s %8.1f" "Area (um2)" $area]
}
close $handle

set slvt_pct [expr {$total ? 100.0 * [count_cells t:*_ASAP7_75t_SL] / $total : 0.0}]
if {$slvt_pct > $slvt_max_pct} {
  puts "WARNING: SLVT share [format %.1f $slvt_pct]% is above $slvt_max_pct%"
}
