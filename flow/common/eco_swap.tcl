# ----------------------------------------------------------------------
# eco_swap.tcl
# Last setup, hold and slew misses closed by flavour swaps
# ----------------------------------------------------------------------

# Sourced by each level's ECO script, which sets
#   eco_input, eco_output   routed database in, database with the swaps out
#   eco_sdc                 constraints of the mode
#   eco_window              ports of the read window, kept out
#   eco_report, eco_spef    report and parasitics written here
#   eco_hold_aim            optional hold aim (ps), 0 if unset
# and gives eco_read_libs {corner}, which reads that corner's Liberty,
# after sourcing the kit's settings.

# Both corners in one session, which serves every path but the read
# window: rdqs would take a latency mixed from both, so the window is
# left to the levels' own trim and kept out here.
suppress_message STA 1212
define_corners SS FF
foreach corner {SS FF} {
  eco_read_libs $corner
}
read_db $eco_input
set ::clock_tree_built 1
read_sdc $eco_sdc
set_false_path -to [get_ports $eco_window]
source $kit_dir/setRC.tcl

# The kit has one set of extraction rules, so both corners read the same
# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $eco_spef
foreach corner {SS FF} {
  read_spef -corner $corner $eco_spef
}

# Port budgets count from the mean register arrival, which is placed
# when the constraints are read, so they are read again on the extracted
# wires. Read first without them, the output budgets of the partition
# passed here and missed by 6.5 ps in the final reports (run route-5).
read_sdc $eco_sdc
set_false_path -to [get_ports $eco_window]

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------

# A flavour swap keeps the footprint and pins, so the routed wires stay.
# Setup misses take a faster flavour on their data path, hold misses a
# slower one next to the endpoint, and a swap stays only where it helps
# its own check and leaves the other one at or above the margin.
set margin 2.0

# Setup is repaired up to an aim above zero: the ECO's own extraction
# read an output budget path of the partition at +0.2 ps that sign-off
# read at -0.45 ps (run route-9), so swaps go on while setup is under
# the aim. Hold is repaired to zero unless the level's ECO script sets
# eco_hold_aim.
if {![info exists eco_hold_aim]} {
  set eco_hold_aim 0.0
}
set aim [dict create setup 1.5 hold $eco_hold_aim]

# Worst slack over the paths found, one for each path group
proc least_slack {paths} {
  set least 1e9
  foreach path $paths {
    set least [expr {min($least, [get_property $path slack])}]
  }
  return $least
}

proc slack_at {pin delay corner} {
  return [least_slack [find_timing_paths -through $pin -path_delay $delay -corner $corner -group_path_count 1]]
}

proc worst {delay corner} {
  sta::delays_invalid
  return [least_slack [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1]]
}

# Data cells of a path, endpoint first, clock network and fixed cells
# aside. The launching flip-flop counts too: a scan link has no other
# cell between its two flops, and a port path from a slow flop missed
# by 0.7 ps with every cell after it at its fastest (run route-5).
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[catch {sta::sta_to_db_inst [get_cells -of_objects $pin]} inst]} {
      continue
    }
    if {$inst eq "NULL" || [$inst getPlacementStatus] eq "FIRM" || [$inst isBlock]} {
      continue
    }
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    if {$inst ni $cells} {
      set cells [linsert $cells 0 $inst]
    }
  }
  return $cells
}

proc next_flavour {inst table} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master -> stem flavour]} {
    return ""
  }
  set next [dict get $table $flavour]
  if {$next eq $flavour} {
    return ""
  }
  return [$::db findMaster ${stem}$next]
}

set swaps 0
set swapped [dict create]
foreach {check delay other other_delay corner other_corner table} \
    [list setup max hold min SS FF [dict create R L L SL SL SL] \
          hold  min setup max FF SS [dict create SL L L R R R]] {
  for {set round 0} {$round < 4} {incr round} {
    # Endpoints and cells are taken by name first, since a swap leaves
    # the timer's path objects stale
    set misses {}
    set check_aim [dict get $aim $check]
    foreach path [find_timing_paths -path_delay $delay -corner $corner -slack_max $check_aim \
                    -group_path_count 200 -endpoint_path_count 1] {
      lappend misses [list [get_full_name [get_property $path endpoint]] [path_cells $path]]
    }
    if {![llength $misses]} {
      break
    }
    set changed 0
    foreach miss $misses {
      lassign $miss endpoint_name insts
      set endpoint [get_pins -quiet $endpoint_name]
      if {$endpoint eq ""} {
        set endpoint [get_ports $endpoint_name]
      }
      foreach inst $insts {
        set before [slack_at $endpoint $delay $corner]
        if {$before >= $check_aim} {
          break
        }
        set master [$inst getMaster]
        set trial  [next_flavour $inst $table]
        if {$trial eq ""} {
          continue
        }
        $inst swapMaster $trial
        sta::delays_invalid
        set pin [get_pins -of_objects [get_cells [string map {\\ ""} [$inst getName]]] -filter "direction==output"]
        if {[slack_at $endpoint $delay $corner] > $before &&
            [slack_at $pin $other_delay $other_corner] >= $margin &&
            [slack_at $pin $other_delay $corner] >= $margin} {
          dict set swapped [$inst getName] [$trial getName]
          incr swaps
          incr changed
        } else {
          $inst swapMaster $master
          sta::delays_invalid
        }
      }
    }
    if {!$changed} {
      break
    }
  }
}

# ----------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------

# Pins over the slew limit at SS take a faster flavour of their driver,
# where hold at FF keeps its margin
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner SS -digits 3
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

set faster [dict create R L L SL SL SL]
set slew_before [llength [slew_violators]]
foreach name [slew_violators] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $driver] != 1} {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  while {[$inst getPlacementStatus] ne "FIRM"} {
    set before [get_property $pin slew_max]
    set master [$inst getMaster]
    set trial  [next_flavour $inst $faster]
    if {$trial eq ""} {
      break
    }
    $inst swapMaster $trial
    sta::delays_invalid
    if {[get_property $pin slew_max] < $before && [slack_at $driver min FF] >= $margin} {
      dict set swapped [$inst getName] [$trial getName]
      incr swaps
    } else {
      $inst swapMaster $master
      sta::delays_invalid
      break
    }
  }
}
set slew_after [llength [slew_violators]]

# ----------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------

set handle [open $eco_report w]
puts $handle "Flavour swaps on the routed database, read window aside (ps)"
puts $handle ""
puts $handle "Swaps $swaps"
puts $handle "Pins over the slew limit at SS: $slew_before before the slew swaps, $slew_after after"
foreach corner {SS FF} {
  puts $handle [format "%-4s setup %8.1f  hold %8.1f" $corner [worst max $corner] [worst min $corner]]
}
close $handle
puts "Flavour swaps: $swaps"

# Extraction reorders the routed wires of this session's database, which
# dropped the router's patches and failed sign-off's routing check (run
# route-4). The swaps go onto a fresh copy of the routed database.
set clean [odb::dbDatabase_create]
odb::read_db $clean $eco_input
set clean_block [[$clean getChip] getBlock]
dict for {name master} $swapped {
  set inst [$clean_block findInst $name]
  if {$inst eq "NULL"} {
    error "$name is not in $eco_input"
  }
  $inst swapMaster [$clean findMaster $master]
}
odb::write_db $clean $eco_output
