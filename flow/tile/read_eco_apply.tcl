# ----------------------------------------------------------------------
# read_eco_apply.tcl
# Read port swaps of read_eco.tcl on the read trim stage's database
# ----------------------------------------------------------------------

# Each swap keeps the wires (read_eco.tcl). The router's own check runs
# over the rows of the swapped cells before and after, and the stage
# stops on any marker that the swaps or the new fill bring. The check
# before runs in a session of its own (TILE_READ_ECO_STEP=before): once
# the router has read the design, each of the rows' fill cells removed
# and placed again updates it, which took over 40 minutes.

source flow/common/tile_platform.tcl
source flow/common/fill.tcl
set_thread_count $thread_count

# The self-test (make tile-read-eco-selftest) gives swaps that do not
# keep the wires, with reports and database of its own
set swaps_file $::env(TILE_READ_ECO_SWAPS)
set eco_input  $build_dir/read_trim.odb
set eco_output $build_dir/read_eco.odb
if {[info exists ::env(TILE_READ_ECO_DIR)]} {
  set report_dir $::env(TILE_READ_ECO_DIR)
  set eco_output $report_dir/read_eco.odb
  file mkdir $report_dir
}

read_db $eco_input
set db    [ord::get_db]
set block [ord::get_db_block]

set swaps {}
set handle [open $swaps_file r]
foreach line [split [read $handle] \n] {
  if {[string trim $line] eq "" || [string match #* $line]} {
    continue
  }
  lassign $line name master
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$db findMaster $master] eq "NULL"} {
    error "read_eco_apply: unknown cell or master in '$line'"
  }
  lappend swaps $inst $master
}
close $handle

# Boxes of the checks: the swapped cells' rows, grouped where they lie
# within 10 um of each other, 2 um beyond the cells
set margin 2000
set boxes  {}
foreach {inst master} [lsort -stride 2 -index 0 -command {apply {{a b} {
    expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $swaps] {
  set bbox [$inst getBBox]
  set xl [expr {[$bbox xMin] - $margin}]
  set yl [expr {[$bbox yMin] - $margin}]
  set xh [expr {[$bbox xMin] + max([[$db findMaster $master] getWidth], [$bbox getDX]) + $margin}]
  set yh [expr {[$bbox yMax] + $margin}]
  if {[llength $boxes] && $yl <= [lindex $boxes end 3] + 10000} {
    lassign [lindex $boxes end] bxl byl bxh byh
    lset boxes end [list [expr {min($bxl, $xl)}] $byl [expr {max($bxh, $xh)}] [expr {max($byh, $yh)}]]
  } else {
    lappend boxes [list $xl $yl $xh $yh]
  }
}

# Markers of the router's check in the boxes, one line each
proc markers {tag} {
  set found {}
  set index 0
  foreach box $::boxes {
    set report $::report_dir/read_eco_drc_${tag}_$index.rpt
    drt::check_drc -box $box -output_file $report
    set handle [open $report r]
    set text [read $handle]
    close $handle
    foreach {- type sources bbox} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)} $text] {
      lappend found "$type | $sources | $bbox"
    }
    incr index
  }
  return [lsort $found]
}

set before_file $report_dir/read_eco_drc_before.txt
if {$::env(TILE_READ_ECO_STEP) eq "before"} {
  set handle [open $before_file w]
  foreach marker [markers before] {
    puts $handle $marker
  }
  close $handle
  exit
}
set handle [open $before_file r]
set before [lsort [lsearch -all -inline -not [split [read $handle] \n] {}]]
close $handle

foreach {inst master} $swaps {
  $inst swapMaster [$db findMaster $master]
}

# A larger master stands on fill cells of its row and a smaller one
# leaves a gap: the rows are filled again
remove_fillers
fill_rows
set after [markers after]

set new {}
foreach marker $after {
  if {$marker ni $before} {
    lappend new $marker
  }
}

set handle [open $report_dir/read_eco_apply.txt w]
puts $handle "Read port swaps applied: [expr {[llength $swaps] / 2}] in [llength $boxes] boxes"
puts $handle "Router check markers in the boxes: [llength $before] before, [llength $after] after, [llength $new] new"
foreach marker $new {
  puts $handle "  new: $marker"
}
close $handle
puts [exec cat $report_dir/read_eco_apply.txt]

if {[llength $new]} {
  error "read_eco_apply: [llength $new] router check markers that the swaps brought"
}

write_db $eco_output
