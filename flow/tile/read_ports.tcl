# ----------------------------------------------------------------------
# read_ports.tcl
# Read port buffers and their slacks at the tile pins
# ----------------------------------------------------------------------

# A routed tile at SS under the mode's constraints, its wires not yet
# read into the timer
proc read_tile_ss {odb} {
  suppress_message STA 1212
  foreach lib [list {*}[corner_libs SS $::vt_list] $::log_ram_lib [pchan_lib SS]] {
    read_liberty $lib
  }
  read_db $odb
  set ::clock_tree_built 1
  uplevel #0 [list read_sdc $::env(TILE_SDC)]
  uplevel #0 [list source $::kit_dir/setRC.tcl]
}

proc port_driver {port} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "no cell drives $port"
}

proc port_slacks {port} {
  set setup [get_property [find_timing_paths -to [get_ports $port] -path_delay max] slack]
  set hold  [get_property [find_timing_paths -to [get_ports $port] -path_delay min] slack]
  return [list $setup $hold]
}

proc worst_of {slacks} {
  set worst 1e9
  foreach pair $slacks {
    set worst [expr {min($worst, [lindex $pair 0], [lindex $pair 1])}]
  }
  return $worst
}

# Setup and hold shifts of one port when its buffer takes another master.
# The timer does not follow a swap on a clock buffer until its delays are
# invalidated.
proc swap_shift {inst master port {clock 0}} {
  set base [[$inst getMaster] getName]
  lassign [port_slacks $port] setup hold
  $inst swapMaster [[ord::get_db] findMaster $master]
  if {$clock} {
    sta::delays_invalid
  }
  lassign [port_slacks $port] new_setup new_hold
  $inst swapMaster [[ord::get_db] findMaster $base]
  if {$clock} {
    sta::delays_invalid
  }
  return [list [expr {$new_setup - $setup}] [expr {$new_hold - $hold}]]
}

# Port buffers of the read window: the sizes that fit in a BUFx12f's
# footprint, in three flavours
proc port_palette {} {
  set palette {}
  foreach size {BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f} {
    foreach flavour {SL L R} {
      lappend palette ${size}_ASAP7_75t_$flavour
    }
  }
  return $palette
}
