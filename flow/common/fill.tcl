# ----------------------------------------------------------------------
# fill.tcl
# Row fill after routing
# ----------------------------------------------------------------------

# Plain fillers only, because decaps added after routing can break
# spacing to the wires
proc fill_rows {} {
  set fill_cells {}
  foreach flavour {L R SL} {
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
  }
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
}
