# ----------------------------------------------------------------------
# strobe_trim.tcl
# Read window trimmed on the routed partition
# ----------------------------------------------------------------------

source flow/common/platform.tcl
source flow/common/vt.tcl
source flow/common/extract.tcl
set_thread_count 4

set out_dir $::env(PCHAN_BUILD)
set rpt_dir $out_dir/reports
set step    $::env(PCHAN_TRIM_STEP)

# The rdqs delay cells, the rdqs gate, the four launch gates and each
# lane's three split buffers, which change together, take other
# threshold flavours only. Every flavour of a cell has the same footprint
# and pins, so the routed wires stay as they are.
set flavours {L R SL}
set groups   {lane0 rd_lane0_* lane1 rd_lane1_* lane2 rd_lane2_* lane3 rd_lane3_* valid rd_valid}

proc table_file {corner} {
  return $::rpt_dir/strobe_trim_$corner.txt
}

proc trimmed_cells {} {
  set cells {}
  foreach cell [get_cells {rdqs_delay_* u_read_path.u_rdqs_gate.u_icg u_read_path.g_lane*.u_launch_gate.u_icg}] {
    lappend cells [get_full_name $cell]
  }
  foreach lane {0 1 2 3} {
    if {[llength [get_cells -quiet launch_split_${lane}_*]]} {
      lappend cells launch_split_$lane
    }
  }
  return [lsort -dictionary $cells]
}

# Database instances behind a trimmed name: one cell, or a lane's split
# buffers
proc trimmed_insts {name} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    if {$plain eq $name || [string match ${name}_* $plain] && [string match launch_split_* $name]} {
      lappend insts $inst
    }
  }
  if {![llength $insts]} {
    error "$name is not in the routed partition"
  }
  return $insts
}

proc swap_flavour {insts flavour} {
  foreach inst $insts {
    $inst swapMaster [$::db findMaster [flavour_master [[$inst getMaster] getName] $flavour]]
  }
}

proc bits_file {corner} {
  return $::rpt_dir/strobe_trim_bits_$corner.txt
}

# Port buffer, inverter and register of a launch bit, traced from its pin
proc bit_cells {port} {
  set cells {}
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach prefix {BUF INV SDFH} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match $prefix* [[$driver getMaster] getName]]} {
      error "$port: expected a $prefix cell in its launch column"
    }
    lappend cells $driver
    set input [expr {$prefix eq "SDFH" ? "" : [$driver findITerm A]}]
    if {$input ne ""} {
      set net [$input getNet]
    }
  }
  return $cells
}

proc flavour_master {master flavour} {
  if {![regexp {^(.*_ASAP7_75t_)[A-Z]+$} $master -> stem]} {
    error "$master is not a kit cell"
  }
  return ${stem}$flavour
}

# ----------------------------------------------------------------------
# Measure, one corner a session
# ----------------------------------------------------------------------

# Worst setup and hold slack of each port group, then the same with
# every flavour of every trimmed cell taken alone. With two corners
# loaded, rdqs would get a latency mixed from both.
if {$step eq "measure"} {
  set corner $::env(PCHAN_CORNER)
  suppress_message STA 1212
  foreach lib [corner_libs $corner $vt_list] {
    read_liberty $lib
  }
  read_db $out_dir/route.odb
  set ::clock_tree_built 1
  read_sdc $::env(PCHAN_SDC)
  source $kit_dir/setRC.tcl
  extract_for_timing $rpt_dir/strobe_trim_$corner.spef

  # rdqs is a generated clock, whose latency the timer does not update
  # after a cell swap until every delay is invalidated
  proc window {} {
    sta::delays_invalid
    set slacks {}
    foreach {group pattern} $::groups {
      set ports [get_ports $pattern]
      foreach delay {max min} {
        set least 1e9
        foreach path [find_timing_paths -path_delay $delay -to $ports -group_path_count 1] {
          set least [expr {min($least, [get_property $path slack])}]
        }
        lappend slacks $least
      }
    }
    return $slacks
  }

  proc bit_slacks {port} {
    set slacks {}
    foreach delay {max min} {
      set paths [find_timing_paths -path_delay $delay -to [get_ports $port] -group_path_count 1]
      if {![llength $paths]} {
        error "$port has no $delay path"
      }
      lappend slacks [get_property [lindex $paths 0] slack]
    }
    return $slacks
  }

  set cells [trimmed_cells]
  if {[llength $cells] < 6} {
    error "expected the rdqs delay cells and five gates, found [llength $cells] cells"
  }

  set db [ord::get_db]
  set base [window]
  set handle [open [table_file $corner] w]
  puts $handle [list base - $base]
  foreach cell $cells {
    set insts  [trimmed_insts $cell]
    regexp {_ASAP7_75t_([A-Z]+)$} [[[lindex $insts 0] getMaster] getName] -> routed_flavour
    foreach flavour $::flavours {
      if {$flavour eq $routed_flavour} {
        puts $handle [list $cell $flavour $base]
        continue
      }
      swap_flavour $insts $flavour
      puts $handle [list $cell $flavour [window]]
      swap_flavour $insts $routed_flavour
    }
  }
  close $handle

  # Each launch bit and rd_valid alone with every flavour of its
  # register, inverter and port buffer. These cells clock nothing, so rdqs keeps the latency
  # that it takes here with every trimmed cell back in its flavour.
  sta::delays_invalid
  set handle [open [bits_file $corner] w]
  foreach port [lsort -dictionary [lmap item [get_ports rd_*] {get_full_name $item}]] {
    set base_bit [bit_slacks $port]
    puts $handle [list $port base - $base_bit]
    foreach inst [bit_cells $port] {
      set master [[$inst getMaster] getName]
      foreach flavour $::flavours {
        set trial [flavour_master $master $flavour]
        if {$trial eq $master} {
          puts $handle [list $port [$inst getName] $flavour $base_bit]
          continue
        }
        $inst swapMaster [$db findMaster $trial]
        puts $handle [list $port [$inst getName] $flavour [bit_slacks $port]]
        $inst swapMaster [$db findMaster $master]
      }
    }
  }
  close $handle

  # Every cell is back in its routed flavour, so the window must read as
  # it did before the first swap
  foreach before $base after [window] {
    if {abs($before - $after) > 0.5} {
      error "the window reads $after ps after the trial swaps against $before ps before them"
    }
  }
  exit
}

# ----------------------------------------------------------------------
# Choose and apply
# ----------------------------------------------------------------------

# A flavour moves each group's slacks by about its own delay change, so
# the figures of a choice are the base plus the changes of its cells. The
# choice keeps the worst slack over every group, check and corner as high
# as it can. Every flavour set of the five gates is tried with every mix
# of flavours along the delay chain, whose cells are alike, so only the
# count of each flavour matters there.
proc read_table {corner} {
  set handle [open [table_file $corner]]
  set rows [dict create]
  while {[gets $handle line] >= 0} {
    if {[llength $line] != 3 || [llength [lindex $line 2]] != [llength $::groups]} {
      error "[table_file $corner]: unreadable line '$line'"
    }
    lassign $line cell flavour slacks
    dict set rows $cell $flavour $slacks
  }
  close $handle
  if {![dict exists $rows base]} {
    error "[table_file $corner] has no base row"
  }
  return $rows
}

set corners {SS FF}
foreach corner $corners {
  set table($corner) [read_table $corner]
}
set cells [lsort -dictionary [lsearch -all -inline -not [dict keys $table(SS)] base]]

suppress_message STA 1212
read_db $out_dir/route.odb
set db    [ord::get_db]
set block [ord::get_db_block]

foreach cell $cells {
  set knob_insts($cell) [trimmed_insts $cell]
}

# ----------------------------------------------------------------------
# Launch bits levelled
# ----------------------------------------------------------------------

# Bits that leave early can take slower flavours of their own cells. The
# trim below is chosen on each group as levelled against its latest bit,
# and every bit then takes the flavours that give it the most slack on
# both sides once its group has moved with the trim.
proc read_bits {corner} {
  set handle [open [bits_file $corner]]
  set rows [dict create]
  while {[gets $handle line] >= 0} {
    if {[llength $line] != 4 || [llength [lindex $line 3]] != 2} {
      error "[bits_file $corner]: unreadable line '$line'"
    }
    lassign $line port cell flavour slacks
    dict set rows $port $cell $flavour $slacks
  }
  close $handle
  return $rows
}
foreach corner $corners {
  set bits($corner) [read_bits $corner]
}

# Flavour combinations of a bit's three cells, the routed one first
proc combinations {count} {
  set sets {{}}
  for {set k 0} {$k < $count} {incr k} {
    set sets [concat {*}[lmap set $sets {lmap flavour {SL L R} {concat $set $flavour}}]]
  }
  return $sets
}

proc bit_launch {port} {
  set launch [lsearch -all -inline -not [dict keys [dict get $::bits(SS) $port]] base]
  if {[llength $launch] != 3} {
    error "$port: expected three launch cells, found [llength $launch]"
  }
  return $launch
}

# Setup and hold of a bit with its cells in the given flavours
proc bit_figures {port launch combination corner} {
  lassign [dict get $::bits($corner) $port base -] base_setup base_hold
  set setup $base_setup
  set hold  $base_hold
  foreach cell $launch flavour $combination {
    lassign [dict get $::bits($corner) $port $cell $flavour] trial_setup trial_hold
    set setup [expr {$setup + $trial_setup - $base_setup}]
    set hold  [expr {$hold + $trial_hold - $base_hold}]
  }
  return [list $setup $hold]
}

proc group_ports {pattern} {
  return [lsort -dictionary [lsearch -all -inline [dict keys $::bits(SS)] $pattern]]
}

# Each group levelled against its latest bit at both corners
foreach {group pattern} $groups {
  set ports [group_ports $pattern]
  if {![llength $ports]} {
    error "no launch bit measured for $group"
  }
  set index [expr {2 * [lsearch [dict keys $groups] $group]}]
  foreach corner $corners {
    set floor($corner) [tcl::mathfunc::min {*}[lmap port $ports {lindex [dict get $bits($corner) $port base -] 0}]]
    set group_setup [lindex [dict get $table($corner) base -] $index]
    if {abs($floor($corner) - $group_setup) > 0.5} {
      error "$group at $corner: its bits read $floor($corner) ps of setup slack against $group_setup ps for the group"
    }
    set levelled_hold($group,$corner) 1e9
  }
  foreach port $ports {
    set launch [bit_launch $port]
    set best_gain -1e9
    foreach combination [combinations 3] {
      set feasible 1
      set gain 0.0
      set holds {}
      foreach corner $corners {
        lassign [bit_figures $port $launch $combination $corner] setup hold
        if {$setup < $floor($corner)} {
          set feasible 0
        }
        set gain [expr {$gain + $hold}]
        lappend holds $hold
      }
      if {$feasible && $gain > $best_gain + 0.05} {
        set best_gain $gain
        set best_holds $holds
      }
    }
    foreach corner $corners hold $best_holds {
      set levelled_hold($group,$corner) [expr {min($levelled_hold($group,$corner), $hold)}]
    }
  }
}
foreach corner $corners {
  set unlevelled($corner) [dict get $table($corner) base -]
  set slacks {}
  foreach {group pattern} $groups {setup hold} $unlevelled($corner) {
    lappend slacks $setup $levelled_hold($group,$corner)
  }
  dict set table($corner) base - $slacks
}

# Routed flavour of each cell
set routed [dict create]
foreach cell $cells {
  set master [[[lindex $knob_insts($cell) 0] getMaster] getName]
  regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour
  dict set routed $cell $flavour
}

proc predicted {choice} {
  global table corners cells routed
  set figures {}
  foreach corner $corners {
    set slacks [dict get $table($corner) base -]
    foreach cell $cells {
      set flavour [dict get $choice $cell]
      set moved  [dict get $table($corner) $cell $flavour]
      set stayed [dict get $table($corner) $cell [dict get $routed $cell]]
      set slacks [lmap slack $slacks new $moved old $stayed {expr {$slack + $new - $old}}]
    }
    lappend figures $corner $slacks
  }
  return $figures
}

proc worst {figures} {
  set all {}
  foreach {corner slacks} $figures {
    lappend all {*}$slacks
  }
  return [tcl::mathfunc::min {*}$all]
}

set chain {}
set gates {}
foreach cell $cells {
  if {[string match rdqs_delay_* $cell]} {
    lappend chain $cell
  } else {
    lappend gates $cell
  }
}

# Flavour sets of the gates, and flavour mixes of the chain in order
proc flavour_sets {count} {
  set sets {{}}
  for {set k 0} {$k < $count} {incr k} {
    set longer {}
    foreach set $sets {
      foreach flavour $::flavours {
        lappend longer [concat $set $flavour]
      }
    }
    set sets $longer
  }
  return $sets
}
set mixes {}
set length [llength $chain]
for {set slow 0} {$slow <= $length} {incr slow} {
  for {set middle 0} {$slow + $middle <= $length} {incr middle} {
    set mix {}
    for {set k 0} {$k < $length} {incr k} {
      lappend mix [expr {$k < $slow ? "R" : ($k < $slow + $middle ? "L" : "SL")}]
    }
    lappend mixes $mix
  }
}

set start  [tcl::mathfunc::min {*}$unlevelled(SS) {*}$unlevelled(FF)]
set choice $routed
set score  [worst [predicted $routed]]
foreach gate_set [flavour_sets [llength $gates]] {
  set trial [dict create]
  foreach gate $gates flavour $gate_set {
    dict set trial $gate $flavour
  }
  foreach mix $mixes {
    foreach cell $chain flavour $mix {
      dict set trial $cell $flavour
    }
    set trial_score [worst [predicted $trial]]
    if {$trial_score > $score + 0.05} {
      set choice $trial
      set score  $trial_score
    }
  }
}

foreach cell $cells {
  swap_flavour $knob_insts($cell) [dict get $choice $cell]
}
# Each bit in its best flavours once its group has moved with the trim
set trimmed [predicted $choice]
foreach {corner slacks} $trimmed {
  set moved($corner) [lmap now $slacks was [dict get $table($corner) base -] {expr {$now - $was}}]
}
set slowed 0
foreach {group pattern} $groups {
  set index [expr {2 * [lsearch [dict keys $groups] $group]}]
  foreach corner $corners {
    set final($group,$corner) {1e9 1e9}
  }
  foreach port [group_ports $pattern] {
    set launch [bit_launch $port]
    set best_score -1e9
    foreach combination [combinations 3] {
      set score 1e9
      set figures {}
      foreach corner $corners {
        lassign [bit_figures $port $launch $combination $corner] setup hold
        set setup [expr {$setup + [lindex $moved($corner) $index]}]
        set hold  [expr {$hold + [lindex $moved($corner) [expr {$index + 1}]]}]
        set score [expr {min($score, $setup, $hold)}]
        lappend figures $setup $hold
      }
      if {$score > $best_score + 0.05} {
        set best_score $score
        set best [list $combination $figures]
      }
    }
    lassign $best combination figures
    foreach corner $corners {setup hold} $figures {
      lassign $final($group,$corner) least_setup least_hold
      set final($group,$corner) [list [expr {min($least_setup, $setup)}] [expr {min($least_hold, $hold)}]]
    }
    foreach name $launch flavour $combination {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "$name is not in the routed partition"
      }
      set master [[$inst getMaster] getName]
      set target [flavour_master $master $flavour]
      if {$target ne $master} {
        $inst swapMaster [$db findMaster $target]
        incr slowed
      }
    }
  }
}
set score 1e9
foreach corner $corners {
  foreach {group pattern} $groups {
    lassign $final($group,$corner) setup hold
    set score [expr {min($score, $setup, $hold)}]
  }
}

set handle [open $rpt_dir/strobe_trim.txt w]
puts $handle "Read window trim on the routed partition, predicted from extracted parasitics (ps)"
puts $handle ""
puts $handle [format "%-40s %-8s %s" Cell Routed Trimmed]
foreach cell $cells {
  puts $handle [format "%-40s %-8s %s" $cell [dict get $routed $cell] [dict get $choice $cell]]
}
puts $handle ""
puts $handle "Launch cells slowed to level the bits: $slowed"
puts $handle ""
puts $handle "Worst slack of each group: routed, levelled against its latest bit, then trimmed and levelled"
puts $handle ""
puts $handle [format "%-6s %-6s %9s %9s %9s %9s %9s %9s" Corner Group Setup Hold Setup Hold Setup Hold]
foreach corner $corners {
  foreach {group pattern} $groups {setup hold} $unlevelled($corner) {new_setup new_hold} [dict get $table($corner) base -] {
    lassign $final($group,$corner) final_setup final_hold
    puts $handle [format "%-6s %-6s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $corner $group \
      $setup $hold $new_setup $new_hold $final_setup $final_hold]
  }
}
puts $handle ""
puts $handle [format "Worst slack %.1f ps routed, %.1f ps trimmed" $start $score]
close $handle
puts [format "Read window trim: worst slack %.1f ps routed, %.1f ps trimmed" $start $score]

write_db $out_dir/trim.odb
