# ----------------------------------------------------------------------
# cts_route_overflow.tcl
# Global router log: overflow total and rules taken off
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

# Nets whose non-default rule the router took off to relieve congestion
# (GRT-0273, "Disabled NDR"). Such a line that names no net fails, so
# that a change of the message cannot pass as no removal.
proc route_rule_removals {route_log} {
  set nets {}
  foreach line [split $route_log "\n"] {
    if {![string match *GRT-0273* $line] && ![string match "*Disabled NDR*" $line]} {
      continue
    }
    if {![regexp {for net:\s*(\S+)} $line -> net]} {
      error "unread GRT-0273 line: $line"
    }
    lappend nets $net
  }
  return $nets
}
