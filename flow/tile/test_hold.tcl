# ----------------------------------------------------------------------
# test_hold.tcl
# Shift hold at the partitions' ports by the flavours of their test chains
# ----------------------------------------------------------------------

# The test level stage levels each partition's test_clk pin at SS alone.
# In sign-off of run tile-route-23, shift mode then missed hold at FF by
# 4.4 ps (15 endpoints) and at TT by 1.2 ps on partition 0's log write
# outputs into the log lanes, which have no cell between the partition
# pin and the register for the shift ECO's swaps. A partition whose
# outputs miss shift hold at any corner takes a slower flavour on a cell
# of its test_clk chain, which launches its outputs later, where the
# hold of its own inputs stays at or above the aim at SS and FF. A
# flavour keeps the footprint and pins, so the routed wires stay.

source flow/common/tile_platform.tcl
source flow/tile/clock_chains.tcl
set_thread_count $thread_count

set sdc         $::env(TILE_SHIFT_SDC)
set hold_input  $build_dir/eco.odb
set hold_output $build_dir/test_hold.odb
set hold_report $report_dir/test_hold.txt
set hold_spef   $report_dir/test_hold.spef
# SS and FF, as in the ECO stages; TT lies between them
set corners     {SS FF}
set aim         1.0

suppress_message STA 1212
define_corners {*}$corners
foreach corner $corners {
  foreach lib [corner_libs $corner $vt_list] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $log_ram_lib
  read_liberty -corner $corner [pchan_lib $corner shift]
}
read_db $hold_input
set db    [ord::get_db]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc
# The read window's ports are left out, as in the ECO stages: a later
# launch only adds to their hold, and the timer crashed when it searched
# through them in this session (run tile-route-24)
set_false_path -to [get_ports pc*_rd_*]
source $kit_dir/setRC.tcl

# The kit has one set of extraction rules, so every corner reads the
# same parasitics; the constraints are read again on them, since port
# budgets count from the mean register arrival
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $hold_spef
foreach corner $corners {
  read_spef -corner $corner $hold_spef
}
read_sdc $sdc
set_false_path -to [get_ports pc*_rd_*]

# Worst hold slack over the paths through some pins, at one corner. The
# timer's path objects are read at once, as the next search frees them.
proc least_hold {option pins corner} {
  set least 1e9
  foreach path [find_timing_paths -path_delay min -corner $corner $option $pins -group_path_count 1] {
    set least [expr {min($least, [get_property $path slack])}]
  }
  return $least
}

# Hold of a partition's outputs and of its inputs, at every corner. The
# read window's outputs are left out, as their ports are.
proc port_holds {index} {
  global corners
  sta::delays_invalid
  set outputs {}
  foreach pin [get_pins u_pchan$index/* -filter "direction==output"] {
    if {![regexp {/(rd_|rdqs)} [get_full_name $pin]]} {
      lappend outputs $pin
    }
  }
  set inputs  [get_pins u_pchan$index/* -filter "direction==input"]
  set holds {}
  foreach corner $corners {
    lappend holds [least_hold -through $outputs $corner] [least_hold -to $inputs $corner]
  }
  return $holds
}

proc worst_out {holds} {
  return [tcl::mathfunc::min {*}[lmap {out in} $holds {set out}]]
}
proc worst_in {holds} {
  return [tcl::mathfunc::min {*}[lmap {out in} $holds {set in}]]
}

# Cells of a partition's test chain, from its front
proc test_chain {index} {
  set cells {}
  set driver [net_driver [[[$::block findInst u_pchan$index] findITerm test_clk] getNet]]
  while {$driver ne "NULL" && [string match test_trim* [$driver getName]]} {
    set cells [linsert $cells 0 $driver]
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
  return $cells
}

set slower  [dict create SL L L R R R]
set swapped [dict create]
set rows    {}
for {set index 0} {$index < 8} {incr index} {
  set before [port_holds $index]
  set holds  $before
  foreach inst [test_chain $index] {
    while {[worst_out $holds] < $aim} {
      set original [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $original -> stem flavour]} {
        error "$original is not a kit cell"
      }
      set next [dict get $slower $flavour]
      if {$next eq $flavour} {
        break
      }
      $inst swapMaster [$db findMaster ${stem}$next]
      set trial [port_holds $index]
      if {[worst_out $trial] > [worst_out $holds] && [worst_in $trial] >= $aim} {
        set holds $trial
        dict set swapped [$inst getName] ${stem}$next
      } else {
        $inst swapMaster [$db findMaster $original]
        break
      }
    }
  }
  sta::delays_invalid
  lappend rows [concat [list u_pchan$index] $before $holds \
    [list [lmap inst [test_chain $index] {[$inst getMaster] getName}]]]
}

set handle [open $hold_report w]
puts $handle "Shift mode hold at the partitions' ports, extracted, with the derates (ps)"
puts $handle ""
puts $handle "Chain cells given a slower flavour: [dict size $swapped]"
puts $handle ""
set head [format "%-9s" Pin]
foreach when {before after} {
  foreach corner $corners {
    append head [format " %7s %7s" "out $corner" "in $corner"]
  }
}
puts $handle "$head  Chain, $corners before, then after"
foreach row $rows {
  set line [format "%-9s" [lindex $row 0]]
  foreach value [lrange $row 1 end-1] {
    append line [format " %7.1f" $value]
  }
  puts $handle "$line  [lindex $row end]"
}
close $handle
puts [exec cat $hold_report]

# Extraction reorders the routed wires of this session's database, so
# the flavours go onto a fresh copy of the shift ECO stage's database
set clean [odb::dbDatabase_create]
odb::read_db $clean $hold_input
set clean_block [[$clean getChip] getBlock]
dict for {name master} $swapped {
  set inst [$clean_block findInst $name]
  if {$inst eq "NULL"} {
    error "$name is not in $hold_input"
  }
  $inst swapMaster [$clean findMaster $master]
}
odb::write_db $clean $hold_output
