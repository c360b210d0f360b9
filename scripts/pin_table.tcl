# ----------------------------------------------------------------------
# pin_table.tcl
# Tile outline and pin table, written or checked
# ----------------------------------------------------------------------

source flow/common/platform.tcl

set mode         $::env(PIN_TABLE_MODE)
set outline_file $::env(PIN_TABLE_OUTLINE)
set pins_file    $::env(PIN_TABLE_PINS)
if {$mode ni {write check}} {
  error "PIN_TABLE_MODE is write or check, not $mode"
}

# A DEF is read with the kit's technology LEF alone, for the test cases
if {[info exists ::env(PIN_TABLE_DEF)] && $::env(PIN_TABLE_DEF) ne ""} {
  set source $::env(PIN_TABLE_DEF)
  read_lef $tech_lef
  read_def $source
} else {
  set source $::env(PIN_TABLE_DB)
  read_db $source
}

set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} {
  return [format %.3f [expr {$value / $::micron}]]
}

proc corners {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

set die [corners [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1

# The notch is the hard placement blockage in the northwest corner
set notches {}
foreach blockage [$block getBlockages] {
  set box [corners [$blockage getBBox]]
  if {![$blockage isSoft] && [lindex $box 0] == $die_x0 && [lindex $box 3] == $die_y1} {
    lappend notches $box
  }
}
if {[llength $notches] == 1} {
  set notch [lindex $notches 0]
} else {
  set notch [list $die_x0 $die_y1 $die_x0 $die_y1]
}
lassign $notch notch_x0 notch_y0 notch_x1 notch_y1

# Layers on which the tile keeps out of the notch
set notch_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[corners $box] eq $notch} {
    lappend notch_layers [[$box getTechLayer] getName]
  }
}
set notch_layers [lsort -dictionary -unique $notch_layers]
if {![llength $notch_layers]} {
  set notch_layers none
}

# Edges of the L, counterclockwise from the southwest corner
set edges [list \
  south       [list $die_x0   $die_y0   $die_x1   $die_y0] \
  east        [list $die_x1   $die_y0   $die_x1   $die_y1] \
  north       [list $notch_x1 $die_y1   $die_x1   $die_y1] \
  notch_east  [list $notch_x1 $notch_y0 $notch_x1 $die_y1] \
  notch_south [list $die_x0   $notch_y0 $notch_x1 $notch_y0] \
  west        [list $die_x0   $die_y0   $die_x0   $notch_y0]]

set outline {}
lappend outline [list box die {*}[lmap value $die {um $value}]]
lappend outline [list box notch {*}[lmap value $notch {um $value}]]
lappend outline [list layers notch {*}$notch_layers]
foreach {name segment} $edges {
  lappend outline [list edge $name {*}[lmap value $segment {um $value}]]
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# The edge that a pin touches from inside the L, or none
proc edge_of {box} {
  global die_x0 die_y0 die_x1 die_y1 notch notch_x1 notch_y0
  lassign $box x0 y0 x1 y1
  if {$x0 < $die_x0 || $y0 < $die_y0 || $x1 > $die_x1 || $y1 > $die_y1 || [overlaps $box $notch]} {
    return none
  }
  if {$y0 == $die_y0} {
    return south
  } elseif {$x1 == $die_x1} {
    return east
  } elseif {$y1 == $die_y1 && $x0 >= $notch_x1} {
    return north
  } elseif {$x0 == $notch_x1 && $y0 >= $notch_y0} {
    return notch_east
  } elseif {$y1 == $notch_y0 && $x1 <= $notch_x1} {
    return notch_south
  } elseif {$x0 == $die_x0 && $y1 <= $notch_y0} {
    return west
  }
  return none
}

# Supply pins are the grid's straps and are given by the abstract LEF
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend shapes $shape
    }
  }
  set name [$bterm getName]
  if {[llength $shapes] != 1} {
    lappend rows [list 9 0 $name [list $name "[llength $shapes]_shapes" - - - - -]]
    continue
  }
  set shape [lindex $shapes 0]
  set box   [corners $shape]
  set edge  [edge_of $box]
  set order [lsearch -exact {south east north notch_east notch_south west none} $edge]
  set along [expr {$edge in {east notch_east west} ? [lindex $box 1] : [lindex $box 0]}]
  lappend rows [list $order $along $name \
    [list $name $edge [[$shape getTechLayer] getName] {*}[lmap value $box {um $value}]]]
}
set rows [lsort -dictionary -index 2 $rows]
set rows [lsort -integer -index 1 $rows]
set rows [lsort -integer -index 0 $rows]
set pins [lmap row $rows {lindex $row 3}]

# ----------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------

proc write_table {file description heading layout lines} {
  global source
  set handle [open $file w]
  puts $handle "# [file tail $file]"
  puts $handle "# $description"
  puts $handle "# Generated by scripts/pin_table.tcl from $source (make pin-table)"
  puts $handle "# $heading"
  foreach line $lines {
    if {[llength $line] == [llength $layout]} {
      puts $handle [format [join $layout " "] {*}$line]
    } else {
      puts $handle [join $line " "]
    }
  }
  close $handle
}

if {$mode eq "write"} {
  set refused {}
  if {[llength $notches] != 1} {
    lappend refused "[llength $notches] notch blockages in the northwest corner"
  }
  foreach pin $pins {
    if {[lindex $pin 1] eq "none" || [string match "*_shapes" [lindex $pin 1]]} {
      lappend refused "[lindex $pin 0] lies on no edge of the L ([lindex $pin 1])"
    }
  }
  if {[llength $refused]} {
    foreach line $refused {
      puts "pin_table: $line"
    }
    error "pin_table: the floorplan is not written as a table"
  }
  write_table $outline_file "Outline of hci_tile, the die less the notch" \
    "Boxes and edges as x0 y0 x1 y1 (um) from the southwest corner, layers kept out of the notch" \
    {%-6s %-11s %9s %9s %9s %9s} $outline
  write_table $pins_file "Signal pins of hci_tile" \
    "Name, edge of the outline, layer, rectangle x0 y0 x1 y1 (um)" \
    {%-24s %-11s %-5s %9s %9s %9s %9s} $pins
  puts "pin_table: [llength $pins] pins and the outline written from $source"
  exit 0
}

# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

# Lines of a committed table, words joined by one space
proc read_table {file} {
  set handle [open $file]
  set lines {}
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend lines [join $line " "]
    }
  }
  close $handle
  return $lines
}

set results {}
set failed 0
proc result {verdict text} {
  global results failed
  lappend results "$verdict $text"
  if {$verdict eq "FAIL"} {
    incr failed
  }
}

set committed_outline [read_table $outline_file]
set built_outline     [lmap line $outline {join $line " "}]
if {![llength $committed_outline]} {
  result FAIL "outline: $outline_file holds no line"
}
foreach committed $committed_outline built $built_outline {
  if {$committed ne $built} {
    result FAIL "outline: table '$committed', built '$built'"
  }
}
if {!$failed} {
  result PASS "outline: [llength $built_outline] lines as in $outline_file"
}

set committed_pins {}
foreach line [read_table $pins_file] {
  dict set committed_pins [lindex $line 0] $line
}
set built_pins {}
foreach pin $pins {
  dict set built_pins [lindex $pin 0] [join $pin " "]
}
if {![dict size $committed_pins]} {
  result FAIL "pins: $pins_file holds no pin"
}

set matched 0
dict for {name line} $committed_pins {
  if {![dict exists $built_pins $name]} {
    result FAIL "missing $name: table '$line', not in the design"
  } elseif {[dict get $built_pins $name] ne $line} {
    result FAIL "moved $name: table '$line', built '[dict get $built_pins $name]'"
  } else {
    incr matched
  }
}
dict for {name line} $built_pins {
  if {![dict exists $committed_pins $name]} {
    result FAIL "extra $name: built '$line', not in the table"
  }
}
result [expr {$matched == [dict size $committed_pins] ? "PASS" : "FAIL"}] \
  "pins: $matched of [dict size $committed_pins] as in $pins_file"

set handle [open $::env(PIN_TABLE_REPORT) w]
puts $handle "Pin table check of $source"
foreach line $results {
  puts $handle $line
  puts $line
}
puts $handle "RESULT [expr {$failed ? "FAIL ($failed failed)" : "PASS"}]"
close $handle

if {$failed} {
  puts "pin_table: $failed failures"
  exit 1
}
puts "pin_table: outline and pins match"
