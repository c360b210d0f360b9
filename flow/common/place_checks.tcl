# ----------------------------------------------------------------------
# place_checks.tcl
# Constraint, macro and supply checks on a placed block
# ----------------------------------------------------------------------

# The place stage sets sdc_log (the messages of read_sdc), macro_orients
# and check_report
set failures {}
set handle [open $check_report w]

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

set unmatched {}
foreach line [split $sdc_log \n] {
  if {[regexp {WARNING STA-\d+\].*(not found|no valid objects)} $line]} {
    lappend unmatched $line
  }
}
puts $handle "SDC objects that match nothing: [llength $unmatched]"
foreach line $unmatched {
  puts $handle "  $line"
}
if {[llength $unmatched]} {
  lappend failures "[llength $unmatched] SDC objects match nothing"
}

puts $handle "check_setup:"
utl::teeStringBegin
set setup_clean [check_setup -verbose]
set setup_log [utl::teeStringEnd]
puts $handle $setup_log

# A forwarded strobe is a generated clock on its own output port. The
# port is then a clock source, not a data endpoint, so check_setup's
# warnings that name only such ports are set aside.
set strobe_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} {
      lappend strobe_ports [get_full_name $source]
    }
  }
}
set items {}
set other_items {}
foreach line [split $setup_log \n] {
  if {[regexp {^\s+(\S+)\s*$} $line -> item]} {
    lappend items $item
    if {$item ni $strobe_ports} {
      lappend other_items $item
    }
  }
}
if {!$setup_clean && ([llength $items] == 0 || [llength $other_items])} {
  lappend failures "check_setup is not clean"
}

# ----------------------------------------------------------------------
# Placement and macros
# ----------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

set block [ord::get_db_block]
set core  [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
puts $handle "Macros: [llength $macros]"
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  set problems {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "not fixed"
  }
  if {[$inst getOrient] ni $macro_orients} {
    lappend problems "orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
        [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend problems "overlaps [$other getName]"
    }
  }
  if {[llength $problems]} {
    puts $handle "  $name: [join $problems {, }]"
    lappend failures "macro $name: [join $problems {, }]"
  }
}

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

set unpowered {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts $handle "Supply pins not on a supply net: [llength $unpowered]"
foreach name [lrange $unpowered 0 49] {
  puts $handle "  $name"
}
if {[llength $unpowered]} {
  lappend failures "[llength $unpowered] supply pins are not connected"
}

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName]} message]} {
      lappend failures "check_power_grid [$net getName]: $message"
    }
  }
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

puts $handle "Failures: [llength $failures]"
foreach failure $failures {
  puts $handle "  $failure"
  puts "CHECK FAILED: $failure"
}
close $handle

if {[llength $failures]} {
  exit 1
}
