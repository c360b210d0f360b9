# ----------------------------------------------------------------------
# hold_close.tcl
# Shift hold at FF closed in a session of one corner, as sign-off times it
# ----------------------------------------------------------------------

# The ECO and test hold stages time SS and FF in one session. The port
# budgets of the shift constraints refer to the register nearest the
# mean test_clk arrival, which such a session picks over both corners
# and sign-off, timing one corner a session, picks at that corner alone.
# Run tile-route-24 read +1.1 ps of shift hold at FF on
# pc4_tsv_rd_lane1[55] into u_pchan4 in the ECO stages and -0.5 ps in
# sign-off. This stage reads shift hold with FF alone loaded and gives
# the data cells of each path under the aim a slower flavour, next to
# the endpoint first; a functional session at SS alone then keeps only
# the swaps that leave functional setup through the cell at or above
# the margin. A flavour keeps the footprint and pins, so the routed
# wires stay.
#
# Two sessions (TILE_HOLD_CLOSE_STEP): plan (shift constraints, FF)
# writes the swaps; apply (functional constraints, SS) checks them,
# puts the kept ones onto a fresh copy of the test hold stage's
# database, and writes the report.

source flow/common/tile_platform.tcl
source flow/common/extract.tcl
set_thread_count $thread_count

set step         $::env(TILE_HOLD_CLOSE_STEP)
set close_input  $build_dir/test_hold.odb
set close_output $build_dir/hold_close.odb
set plan_file    $report_dir/hold_close_plan.txt
set close_report $report_dir/hold_close.txt
set window       pc*_rd_*

# Hold aim and the setup margin left through a swapped cell (ps), as in
# the ECO stages
set aim    1.0
set margin 2.0

dict set session plan  {sdc TILE_SHIFT_SDC corner FF mode shift}
dict set session apply {sdc TILE_SDC       corner SS mode func}
set sdc    $::env([dict get $session $step sdc])
set corner [dict get $session $step corner]
set mode   [dict get $session $step mode]

suppress_message STA 1212
foreach lib [corner_libs $corner $vt_list] {
  read_liberty $lib
}
read_liberty $log_ram_lib
read_liberty [pchan_lib $corner $mode]
read_db $close_input
set db    [ord::get_db]
set block [ord::get_db_block]

# Port budgets count from the mean register arrival, so the constraints
# are read again on the extracted wires. The read window's ports are
# left out, as in the ECO stages: their trim and ECO stages centre them.
proc read_timing {} {
  global sdc kit_dir report_dir step window
  set ::clock_tree_built 1
  read_sdc $sdc
  source $kit_dir/setRC.tcl
  extract_for_timing $report_dir/hold_close_$step.spef
  read_sdc $sdc
  set_false_path -to [get_ports $window]
  sta::delays_invalid
}

proc least_slack {paths} {
  set least 1e9
  foreach path $paths {
    set least [expr {min($least, [get_property $path slack])}]
  }
  return $least
}

proc slack_at {pin delay} {
  return [least_slack [find_timing_paths -through $pin -path_delay $delay -group_path_count 1]]
}

# A cell's output pin, by the database instance
proc output_pin {inst} {
  return [get_pins -of_objects [get_cells [string map {\\ ""} [$inst getName]]] -filter "direction==output"]
}

# Data cells of a hold path, endpoint first: kit cells only, the
# partitions, macros and fixed cells aside
proc hold_path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[catch {sta::sta_to_db_inst [get_cells -of_objects $pin]} inst] || $inst eq "NULL"} {
      continue
    }
    if {[$inst isBlock] || [$inst getPlacementStatus] eq "FIRM" || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    if {$inst ni $cells} {
      set cells [linsert $cells 0 $inst]
    }
  }
  return $cells
}

proc slower_master {inst} {
  set slower [dict create SL L L R R R]
  if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} [[$inst getMaster] getName] -> stem flavour]} {
    return NULL
  }
  if {[dict get $slower $flavour] eq $flavour} {
    return NULL
  }
  return [$::db findMaster ${stem}[dict get $slower $flavour]]
}

proc hold_misses {} {
  global aim
  sta::delays_invalid
  set misses {}
  foreach path [find_timing_paths -path_delay min -slack_max $aim \
                  -group_path_count 500 -endpoint_path_count 1] {
    lappend misses [list [get_full_name [get_property $path endpoint]] \
                      [get_property $path slack] [hold_path_cells $path]]
  }
  return $misses
}

proc endpoint_object {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  return $pin
}

# ----------------------------------------------------------------------
# Plan: shift mode, FF alone
# ----------------------------------------------------------------------

if {$step eq "plan"} {
  read_timing
  set before [hold_misses]
  set swapped     [dict create]
  set original_of [dict create]
  for {set round 0} {$round < 4} {incr round} {
    set misses [hold_misses]
    set changed 0
    foreach miss $misses {
      lassign $miss name slack insts
      set endpoint [endpoint_object $name]
      foreach inst $insts {
        set now [slack_at $endpoint min]
        if {$now >= $aim} {
          break
        }
        set original [$inst getMaster]
        set trial    [slower_master $inst]
        if {$trial eq "NULL"} {
          continue
        }
        $inst swapMaster $trial
        sta::delays_invalid
        if {[slack_at $endpoint min] > $now && [slack_at [output_pin $inst] max] >= $margin} {
          if {![dict exists $original_of [$inst getName]]} {
            dict set original_of [$inst getName] [$original getName]
          }
          dict set swapped [$inst getName] [$trial getName]
          incr changed
        } else {
          $inst swapMaster $original
          sta::delays_invalid
        }
      }
    }
    if {!$changed} {
      break
    }
  }
  set after [hold_misses]

  set handle [open $plan_file w]
  puts $handle "# Shift hold at FF alone under $aim ps: [llength $before] endpoints before, [llength $after] after"
  foreach miss $before {
    puts $handle [format "# before %8.2f  %s" [lindex $miss 1] [lindex $miss 0]]
  }
  foreach miss $after {
    puts $handle [format "# after  %8.2f  %s" [lindex $miss 1] [lindex $miss 0]]
  }
  dict for {name master} $swapped {
    puts $handle "$name [dict get $original_of $name] $master"
  }
  close $handle
  puts [exec cat $plan_file]
  exit 0
}

# ----------------------------------------------------------------------
# Apply: functional mode, SS alone
# ----------------------------------------------------------------------

if {$step ne "apply"} {
  error "TILE_HOLD_CLOSE_STEP is $step, not plan or apply"
}

set plan {}
set plan_head {}
set handle [open $plan_file r]
foreach line [split [read $handle] "\n"] {
  if {[string match "#*" $line]} {
    lappend plan_head $line
  } elseif {[llength $line] == 3} {
    lappend plan $line
  } elseif {[string trim $line] ne ""} {
    error "unparsed line in $plan_file: $line"
  }
}
close $handle

foreach row $plan {
  lassign $row name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
    error "$name is not a $from in $close_input"
  }
  $inst swapMaster [$db findMaster $to]
}
read_timing

# A swap whose cell leaves functional setup under the margin at SS goes
# back, one at a time from the worst, until every kept one is clear
set kept    [lmap row $plan {lindex $row 0}]
set dropped {}
while {1} {
  set worst_name ""
  set worst_slack $margin
  foreach name $kept {
    set slack [slack_at [output_pin [$block findInst $name]] max]
    if {$slack < $worst_slack} {
      set worst_name  $name
      set worst_slack $slack
    }
  }
  if {$worst_name eq ""} {
    break
  }
  set row [lsearch -inline -index 0 $plan $worst_name]
  [$block findInst $worst_name] swapMaster [$db findMaster [lindex $row 1]]
  sta::delays_invalid
  lappend dropped [format "%s (%.2f ps)" $worst_name $worst_slack]
  set kept [lsearch -all -inline -not -exact $kept $worst_name]
}

set handle [open $close_report w]
puts $handle "Shift hold at FF alone and functional setup at SS alone (ps)"
puts $handle ""
foreach line $plan_head {
  puts $handle [string range $line 2 end]
}
puts $handle ""
puts $handle "Swaps planned [llength $plan], kept [llength $kept], dropped for functional setup [llength $dropped]"
foreach name $kept {
  set row [lsearch -inline -index 0 $plan $name]
  puts $handle [format "  kept     %-40s %s -> %s  setup %.2f" $name [lindex $row 1] [lindex $row 2] \
    [slack_at [output_pin [$block findInst $name]] max]]
}
foreach line $dropped {
  puts $handle "  dropped  $line"
}
puts $handle [format "Functional setup at SS over the tile: %.2f" \
  [least_slack [find_timing_paths -path_delay max -group_path_count 1]]]
close $handle
puts [exec cat $close_report]

# Extraction reorders the routed wires of this session's database, so
# the kept swaps go onto a fresh copy of the test hold stage's database
set clean [odb::dbDatabase_create]
odb::read_db $clean $close_input
set clean_block [[$clean getChip] getBlock]
foreach name $kept {
  set row [lsearch -inline -index 0 $plan $name]
  [$clean_block findInst $name] swapMaster [$clean findMaster [lindex $row 2]]
}
odb::write_db $clean $close_output
