# ----------------------------------------------------------------------
# scan_stitch.tcl
# Stitch scan chains by placement location
# ----------------------------------------------------------------------

# The caller sets chain_count, chain_first (index of the first scan port
# pair), lockup_master, chain_report and chain_list, and may set
# largest_root_first or largest_root_ends.

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Netlist helpers
# ----------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# Clock root of a register: the net behind buffers, inverters and clock
# gates, which is the output of a clock mux or a port
proc clock_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$net getName]
    }
  }
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------
# Scan flops and their clock roots
# ----------------------------------------------------------------------

set flops {}
set flop_domain {}
set domain_size {}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    lappend flops $inst
    set domain [clock_root [[$inst findITerm CLK] getNet]]
    dict set flop_domain $inst $domain
    dict incr domain_size $domain
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "only $flop_count scan flops for $chain_count chains"
}

# ----------------------------------------------------------------------
# Synchronizer pairs
# ----------------------------------------------------------------------

# A first synchronizer stage may feed only its second stage, so each one
# is kept directly ahead of its second stage in the chain. A first stage
# at a chain's end or ahead of a lockup latch would fail the crossings
# check.
set second_stage {}
foreach inst $flops {
  if {![regexp {u_[^.]*sync[^.]*\..*stage1} [plain_name [$inst getName]]]} {
    continue
  }
  set stage1_net [[$inst findITerm QN] getNet]
  set loads [$stage1_net getITerms]
  foreach iterm [$stage1_net getITerms] {
    set load [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
      lappend loads {*}[[[$load findITerm Y] getNet] getITerms]
    }
  }
  set found {}
  foreach iterm $loads {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [regexp {^SDFH} [[$load getMaster] getName]]} {
      lappend found $load
    }
  }
  if {[llength $found] != 1} {
    error "[$inst getName] drives [llength $found] second stages"
  }
  set stage2 [lindex $found 0]
  if {[dict get $flop_domain $stage2] ne [dict get $flop_domain $inst]} {
    error "[$inst getName] and [$stage2 getName] have different clock roots"
  }
  dict set second_stage $inst $stage2
}
set paired [dict values $second_stage]

# A unit is one flop, or a first stage with its second stage
set units {}
foreach inst $flops {
  if {$inst in $paired} {
    continue
  }
  set members [list $inst]
  if {[dict exists $second_stage $inst]} {
    lappend members [dict get $second_stage $inst]
  }
  lassign [inst_center $inst] x y
  lappend units [list $x $y [dict get $flop_domain $inst] $members]
}

# ----------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------

# Chains take strips of equal flop count from west to east, so chain 0
# holds the westmost flops
set units [lsort -integer -index 0 $units]
set base  [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set strips {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set target [expr {$base + ($chain < $extra ? 1 : 0)}]
  set strip {}
  set count 0
  while {$count < $target} {
    set index 0
    while {[llength [lindex $units $index 3]] > $target - $count} {
      incr index
      if {$index >= [llength $units]} {
        error "chain $chain cannot be filled to $target flops"
      }
    }
    set unit [lindex $units $index]
    set units [lreplace $units $index $index]
    lappend strip $unit
    incr count [llength [lindex $unit 3]]
  }
  lappend strips $strip
}

# ----------------------------------------------------------------------
# Order within a strip
# ----------------------------------------------------------------------

# Rows of units, alternating direction, from north to south or back
proc serpentine {units descending} {
  set rows {}
  foreach unit $units {
    dict lappend rows [lindex $unit 1] $unit
  }
  set keys [lsort -integer [dict keys $rows]]
  if {$descending} {
    set keys [lreverse $keys]
  }
  set order {}
  set west_first 1
  foreach key $keys {
    set row [lsort -integer -index 0 [dict get $rows $key]]
    if {!$west_first} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set west_first [expr {!$west_first}]
  }
  return $order
}

# Each clock root's flops in a strip are one group, walked down the west
# half and up the east half, so that a chain starts and ends near the
# north edge. The smaller roots come first unless largest_root_first is
# set. With largest_root_ends set, the largest root's west half heads
# the chain and its east half ends it, so that no scan port meets a
# smaller root and no port path crosses clocks.
set domains [lsort -command {apply {{a b} {
  expr {[dict get $::domain_size $a] - [dict get $::domain_size $b]}
}}} [dict keys $domain_size]]
set largest [lindex $domains end]
if {[info exists largest_root_first] && $largest_root_first} {
  set domains [lreverse $domains]
}
set split_largest [expr {[info exists largest_root_ends] && $largest_root_ends}]

set chains {}
foreach strip $strips {
  set halves {}
  foreach domain $domains {
    set group {}
    foreach unit $strip {
      if {[lindex $unit 2] eq $domain} {
        lappend group $unit
      }
    }
    if {![llength $group]} {
      continue
    }
    set group  [lsort -integer -index 0 $group]
    set middle [expr {[llength $group] / 2}]
    dict set halves $domain [list [serpentine [lrange $group 0 [expr {$middle - 1}]] 1] \
                                  [serpentine [lrange $group $middle end] 0]]
  }
  set order {}
  if {$split_largest && [dict exists $halves $largest]} {
    lappend order {*}[lindex [dict get $halves $largest] 0]
    dict for {domain half} $halves {
      if {$domain ne $largest} {
        lappend order {*}[lindex $half 0] {*}[lindex $half 1]
      }
    }
    lappend order {*}[lindex [dict get $halves $largest] 1]
  } else {
    dict for {domain half} $halves {
      lappend order {*}[lindex $half 0] {*}[lindex $half 1]
    }
  }
  set chain {}
  foreach unit $order {
    lappend chain {*}[lindex $unit 3]
  }
  lappend chains $chain
}

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# An unused scan input can already carry a port buffer with no load,
# which then drives the chain
proc scan_input_net {name} {
  set net [port_net $name]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[regexp {^BUF} [[$buffer getMaster] getName]]} {
      set output [$buffer findITerm Y]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $::block ${name}_buffered]
      }
      return [$output getNet]
    }
  }
  if {[llength $loads]} {
    error "$name already drives [llength $loads] pins"
  }
  return $net
}

set lockup [$db findMaster $lockup_master]
set lockups {}
set ties_removed 0
set rows {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port  [expr {$chain_first + $chain}]
  set flops_in_chain [lindex $chains $chain]
  set previous_net  [scan_input_net "scan_in\[$port\]"]
  set previous_flop ""
  set chain_lockups 0

  foreach flop $flops_in_chain {
    # Lockup latch on the launching clock, transparent while it is low,
    # so the next root captures half a cycle later
    if {$previous_flop ne "" && [dict get $flop_domain $flop] ne [dict get $flop_domain $previous_flop]} {
      set name  scan_lockup_${port}_$chain_lockups
      set latch [odb::dbInst_create $block $lockup $name]
      set net   [odb::dbNet_create $block ${name}_q]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      [$latch findITerm Q] connect $net
      lassign [inst_center $flop] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      lappend lockups [list $name [plain_name [$previous_flop getName]] [plain_name [$flop getName]]]
      set previous_net $net
      incr chain_lockups
    }

    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous_net
    set previous_net  [[$flop findITerm QN] getNet]
    set previous_flop $flop
  }

  # The RTL ties scan_out low, through a port buffer after placement
  set out_net [port_net "scan_out\[$port\]"]
  set driver  [net_driver $out_net]
  if {$driver eq ""} {
    error "scan_out\[$port\] has no driver"
  }
  set driver_inst [$driver getInst]
  if {[regexp {^TIE} [[$driver_inst getMaster] getName]]} {
    odb::dbInst_destroy $driver_inst
    incr ties_removed
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$port]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $out_net
    lassign [inst_center $previous_flop] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  } elseif {[regexp {^BUF} [[$driver_inst getMaster] getName]]} {
    set tie_net [[$driver_inst findITerm A] getNet]
    set tie [net_driver $tie_net]
    if {$tie eq "" || ![regexp {^TIE} [[[$tie getInst] getMaster] getName]]} {
      error "scan_out\[$port\] is not tied, so the chain was stitched before"
    }
    [$driver_inst findITerm A] disconnect
    [$driver_inst findITerm A] connect $previous_net
    if {[llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $tie_net
      incr ties_removed
    }
  } else {
    error "scan_out\[$port\] is driven by [[$driver_inst getMaster] getName]"
  }

  set last [lindex $flops_in_chain end]
  lappend rows [list $port [llength $flops_in_chain] $chain_lockups \
                  [plain_name [[lindex $flops_in_chain 0] getName]] [plain_name [$last getName]]]
}

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# Lengths within one flop
set lengths [lsort -integer [lmap row $rows {lindex $row 1}]]
if {[lindex $lengths end] - [lindex $lengths 0] > 1} {
  error "chain lengths range from [lindex $lengths 0] to [lindex $lengths end]"
}

# Every first stage is followed by its own second stage
foreach chain $chains {
  for {set index 0} {$index < [llength $chain]} {incr index} {
    set flop [lindex $chain $index]
    if {[dict exists $second_stage $flop]} {
      set next [lindex $chain [expr {$index + 1}]]
      if {$next ne [dict get $second_stage $flop]} {
        error "[$flop getName] is not followed by its second stage"
      }
      set next_si [[[$next findITerm SI] getNet] getName]
      if {$next_si ne [[[$flop findITerm QN] getNet] getName]} {
        error "[$flop getName] reaches its second stage through a lockup latch"
      }
    }
  }
}

# No scan_out is tied any longer
set ties_left 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^TIE} $master]} {
      puts "scan_out tied: [$bterm getName]"
      incr ties_left
      break
    }
    if {![regexp {^BUF} $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
if {$ties_left} {
  error "$ties_left scan_out ports are still tied"
}

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

set handle [open $chain_list w]
puts $handle [format "%-6s %7s %8s  %-s" Chain Length Lockups "First and last flop"]
foreach row $rows {
  lassign $row port length count first last
  puts $handle [format "%-6d %7d %8d  %s  %s" $port $length $count $first $last]
}
close $handle

set handle [open $chain_report w]
puts $handle [format "%-40s %8s" "Clock root" Flops]
dict for {domain size} $domain_size {
  puts $handle [format "%-40s %8d" [plain_name $domain] $size]
}
puts $handle ""
puts $handle [format "%-28s %8d" "Scan flops" $flop_count]
puts $handle [format "%-28s %8d" "Chains" $chain_count]
puts $handle [format "%-28s %8s" "Length" "[lindex $lengths 0] to [lindex $lengths end]"]
puts $handle [format "%-28s %8d" "Synchronizer pairs" [dict size $second_stage]]
puts $handle [format "%-28s %8d" "Lockup latches" [llength $lockups]]
puts $handle [format "%-28s %8d" "scan_out ties removed" $ties_removed]
puts $handle [format "%-28s %8d" "scan_out ties left" $ties_left]
puts $handle ""
foreach entry $lockups {
  puts $handle [format "%-22s %s -> %s" {*}$entry]
}
close $handle
puts "Stitched $flop_count flops into $chain_count chains with [llength $lockups] lockup latches"
