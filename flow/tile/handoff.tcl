# ----------------------------------------------------------------------
# handoff.tcl
# Tile timing model, parasitics and L-shaped abstract
# ----------------------------------------------------------------------

source flow/common/tile_platform.tcl
source flow/common/extract.tcl
source flow/common/slew_model.tcl
set_thread_count $::env(HANDOFF_THREADS)

set corner    $::env(HANDOFF_CORNER)
set mode      $::env(HANDOFF_MODE)
set views_dir $build_dir/views
set mode_dir  $views_dir/$mode
file mkdir $mode_dir

# One corner a session, so that every arc is that corner's. The log
# macro has a typical view only, which serves every corner.
suppress_message STA 1212
foreach lib [corner_libs $corner $vt_list] {
  read_liberty $lib
}
read_liberty $log_ram_lib
read_liberty [pchan_lib $corner $mode]
read_db $build_dir/final.odb

# The base die times the tile's ports with its own drivers, so the SDC
# is read with set_driving_cell turned into a no-op for this session.
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell {args} {}
read_sdc $::env(HANDOFF_SDC)

# As generated clocks the pc<N>_rdqs ports would become clock pins of
# their own with no arc from clk_core. Made plain outputs of clk_core,
# they carry the strobe's clock-to-output beside that of the read data.
# In shift mode they forward test_clk, and become outputs of test_clk.
foreach pc {0 1 2 3 4 5 6 7} {
  delete_generated_clock [get_clocks pc${pc}_rdqs]
  if {$mode eq "func"} {
    set_output_delay 0 -clock clk_core [get_ports "pc${pc}_rd_* pc${pc}_rdqs"]
  } else {
    set_output_delay 0 -clock test_clk [get_ports pc${pc}_rdqs]
  }
}
if {$mode eq "shift"} {
  set slew_model_parked [lmap port [get_ports {clk_core pclk pc*_wdqs* test_mode}] {get_full_name $port}]
}

# The functional session's SPEF is the one handed off
set spef_dir [expr {$mode eq "func" ? $views_dir : $mode_dir}]
source $kit_dir/setRC.tcl
set_propagated_clock [all_clocks]
extract_for_timing $spef_dir/hci_tile_$corner.spef

# Timing model indexed by the input slews, with the derates' cost in the
# input constraints (slew_model.tcl)
write_slew_model hci_tile_$corner $mode_dir/hci_tile_$corner.lib $mode_dir/slew_grid

if {$corner ne "SS" || $mode ne "func"} {
  exit
}

# ----------------------------------------------------------------------
# Abstract with the notch left open
# ----------------------------------------------------------------------

# write_abstract_lef obstructs the whole die on every layer that it
# uses, the notch included. Each obstruction is cut back to the two
# bands of the L, and the L is given as OVERLAP shapes for tools whose
# technology defines that layer. OVERLAP comes last, because a reader
# without it drops the rest of the OBS statement after the unknown layer.
set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die    [$block getDieArea]
set notch  {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] == [$die xMin] && [$box yMax] == [$die yMax]} {
    lappend notch [$box xMax] [$box yMin]
  }
}
if {[llength $notch] != 2} {
  error "no single notch blockage in the northwest corner"
}
lassign $notch notch_x notch_y
set bands [list \
  [list [$die xMin] [$die yMin] [$die xMax] $notch_y] \
  [list $notch_x $notch_y [$die xMax] [$die yMax]]]

# The notch's own obstructions would count every layer as used, Pad
# included. They are removed from this session's copy, so that a layer
# is obstructed only where the tile has shapes on it.
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] == $notch_x && [$box yMin] == $notch_y} {
    odb::dbObstruction_destroy $obstruction
  }
}

set full_lef $views_dir/hci_tile_full.lef
write_abstract_lef -bloat_occupied_layers $full_lef
set handle [open $full_lef]
set text [read $handle]
close $handle
file delete $full_lef

proc um {value} {
  return [format %.3f [expr {$value / $::micron}]]
}

set start [string first "\n  OBS\n" $text]
set stop  [string first "\n  END\nEND hci_tile" $text]
if {$start < 0 || $stop < $start} {
  error "no OBS statement in the abstract of hci_tile"
}
set obstructions {}
set layer ""
foreach line [split [string range $text $start $stop] "\n"] {
  if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    lappend obstructions "    LAYER $layer ;"
  } elseif {[regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
    set rect [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $micron)}}]
    foreach band $bands {
      set x0 [expr {max([lindex $rect 0], [lindex $band 0])}]
      set y0 [expr {max([lindex $rect 1], [lindex $band 1])}]
      set x1 [expr {min([lindex $rect 2], [lindex $band 2])}]
      set y1 [expr {min([lindex $rect 3], [lindex $band 3])}]
      if {$x0 < $x1 && $y0 < $y1} {
        lappend obstructions "     RECT  [um $x0] [um $y0] [um $x1] [um $y1] ;"
      }
    }
  }
}
lappend obstructions "    LAYER OVERLAP ;"
foreach band $bands {
  lappend obstructions "     RECT  [join [lmap value $band {um $value}] { }] ;"
}

set handle [open $views_dir/hci_tile.lef w]
puts -nonewline $handle [string range $text 0 $start]
puts $handle "  OBS"
puts $handle [join $obstructions "\n"]
puts -nonewline $handle [string range $text $stop+1 end]
close $handle
