# ----------------------------------------------------------------------
# cts_route_overflow.tcl
# Total overflow from the global router's congestion table
# ----------------------------------------------------------------------

# Returns the total overflow printed by global_route, and fails when the
# table is missing from the log
proc route_overflow {route_log} {
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_log -> \
          horizontal vertical overflow]} {
    error "global route printed no congestion total"
  }
  return $overflow
}
