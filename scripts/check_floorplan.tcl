# ----------------------------------------------------------------------
# check_floorplan.tcl
# Placed design against the floorplan and scan targets
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Targets by level
# ----------------------------------------------------------------------

# Pin rules: port pattern, side, and optionally the span along that side
# as fractions from its west (or south) end. The first match applies.
set targets {
  partition {
    utilization     58.0
    tolerance       2.0
    max_layer       M6
    supply_layer    M6
    pin_layers      {M4 M5}
    macro_orients   {}
    pins {
      {wr_lane*     south}
      {wdqs*        south}
      {rd_lane*     south}
      {rd_valid     south}
      {rdqs         south}
      {alert        south}
      {throttle     south}
      {tsv_*        north 0.0  0.65}
      {log_*        north 0.65 1.0}
      {reg_*        north}
      {clk_core     north}
      {test_clk     north}
      {rst_n        north}
      {test_mode    north}
      {scan_*       north}
    }
    lanes {
      south {wr_lane%d_* wdqs%d rd_lane%d_*}
      north {tsv_*_lane%d*}
    }
    middle {rdqs rd_valid}
  }
  tile {
    utilization     {}
    tolerance       {}
    max_layer       M7
    supply_layer    M9
    pin_layers      {M4 M5}
    macro_orients   {fakeregfile_64x64 {R0 MY} hci_pchan {R0}}
    pins {
      {pc*_tsv_*    north}
      {pc*_wr_*     south}
      {pc*_wdqs*    south}
      {pc*_rd_*     south}
      {pc*_rdqs     south}
      {pc*_alert    south}
      {pc*_throttle south}
      {apb_*        east}
      {pclk         east}
      {presetn      east}
      {clk_core     north}
      {test_clk     north}
      {rst_n        north}
      {test_mode    north}
      {scan_*       north}
    }
    lanes {}
    middle {}
  }
}

# Level (partition or tile), design and report come from the environment
set level $::env(FLOORPLAN_LEVEL)
if {![dict exists $targets $level]} {
  error "FLOORPLAN_LEVEL is partition or tile, not $level"
}
set target [dict get $targets $level]

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

# A DEF is read with the kit's LEF and any LEF in FLOORPLAN_LEFS
if {[info exists ::env(FLOORPLAN_DEF)] && $::env(FLOORPLAN_DEF) ne ""} {
  source flow/common/platform.tcl
  source flow/common/vt.tcl
  read_lef $tech_lef
  foreach lef [cell_lefs $vt_list] {
    read_lef $lef
  }
  if {[info exists ::env(FLOORPLAN_LEFS)]} {
    foreach lef $::env(FLOORPLAN_LEFS) {
      read_lef $lef
    }
  }
  read_def $::env(FLOORPLAN_DEF)
} else {
  read_db $::env(FLOORPLAN_DB)
}

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set micron [expr {double([$block getDbUnitsPerMicron])}]

set results {}
set failed 0

proc result {verdict rule text} {
  global results failed
  lappend results "$verdict $rule $text"
  if {$verdict eq "FAIL"} {
    incr failed
  }
}

proc level_of {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# Boxes as {xmin ymin xmax ymax} in database units
proc corners {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# ----------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------

# Starting utilization counts the netlist's cells, with their scan flops,
# over the core. Taps and the cells that repair inserted are left out.
set netlist_area 0.0
set placed_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
  set placed_area [expr {$placed_area + $area}]
  if {[$inst getSourceType] ne "TIMING"} {
    set netlist_area [expr {$netlist_area + $area}]
  }
}
set core_area [expr {[$core dx] * [$core dy] / $micron / $micron}]

set goal [dict get $target utilization]
if {$goal eq ""} {
  result NOTE utilization "no starting target at this level"
} elseif {$core_area <= 0 || $netlist_area <= 0} {
  result FAIL utilization "no core or no cells to measure"
} else {
  set start [expr {100.0 * $netlist_area / $core_area}]
  set now   [expr {100.0 * $placed_area / $core_area}]
  set tolerance [dict get $target tolerance]
  set text [format "starting %.1f%% (target %.1f%% within %.1f), placed %.1f%%" \
              $start $goal $tolerance $now]
  result [expr {abs($start - $goal) <= $tolerance ? "PASS" : "FAIL"}] utilization $text
}

# ----------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------

# Hard placement blockages hold no cell and no row. Macro halos hold no
# standard cell.
set keepouts {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend keepouts [list blockage [corners [$blockage getBBox]]]
  }
}
foreach inst [$block getInsts] {
  set halo [$inst getHalo]
  if {[[$inst getMaster] isBlock] && $halo ne "NULL"} {
    lassign [corners [$inst getBBox]] x0 y0 x1 y1
    set ring [list [expr {$x0 - [$halo xMin]}] [expr {$y0 - [$halo yMin]}] \
                   [expr {$x1 + [$halo xMax]}] [expr {$y1 + [$halo yMax]}]]
    lappend keepouts [list "halo of [$inst getName]" $ring $inst]
  }
}
set intrusions 0
foreach keepout $keepouts {
  lassign $keepout label box owner
  foreach inst [$block getInsts] {
    if {$inst eq $owner || [[$inst getMaster] isBlock]} continue
    if {[overlaps [corners [$inst getBBox]] $box]} {
      result FAIL keepout "[$inst getName] lies in the $label"
      incr intrusions
    }
  }
  if {$label eq "blockage"} {
    foreach row [$block getRows] {
      if {[overlaps [corners [$row getBBox]] $box]} {
        result FAIL keepout "row [$row getName] crosses a placement blockage"
        incr intrusions
      }
    }
  }
}
if {!$intrusions} {
  result PASS keepout "[llength $keepouts] keep-outs, none entered"
}

# ----------------------------------------------------------------------
# Pin sides and layers
# ----------------------------------------------------------------------

# The north side follows the top of the placeable area, so pins on the
# south edge of a notch cut from the die's top count as north pins.
set notches {}
foreach keepout $keepouts {
  lassign $keepout label box
  if {$label eq "blockage" && [lindex $box 3] >= [$die yMax]} {
    lappend notches $box
  }
}

proc side_of {x y} {
  global die notches
  set top [$die yMax]
  foreach box $notches {
    lassign $box x0 y0 x1
    if {$x >= $x0 && $x <= $x1} {
      set top $y0
    }
  }
  set distances [list \
    south [expr {abs($y - [$die yMin])}] \
    north [expr {abs($y - $top)}] \
    west  [expr {abs($x - [$die xMin])}] \
    east  [expr {abs($x - [$die xMax])}]]
  set best ""
  foreach {side distance} $distances {
    if {$best eq "" || $distance < $closest} {
      set best $side
      set closest $distance
    }
  }
  return $best
}

set pin_rules  [dict get $target pins]
set pin_layers [dict get $target pin_layers]
set pin_x {}
set used_rules {}
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    result FAIL pin_side "$name has no pin"
    incr misplaced
    continue
  }
  set rule ""
  foreach candidate $pin_rules {
    if {[string match [lindex $candidate 0] $name]} {
      set rule $candidate
      break
    }
  }
  if {$rule eq ""} {
    result FAIL pin_side "$name matches no rule"
    incr misplaced
    continue
  }
  dict set used_rules [lindex $rule 0] 1
  lassign $rule pattern side from to
  foreach bpin $bpins {
    set box [$bpin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict set pin_x $name $x
    set found [side_of $x $y]
    if {$found ne $side} {
      result FAIL pin_side "$name on the $found edge, expected $side"
      incr misplaced
    } elseif {$from ne ""} {
      set span [expr {$side in {north south} ? [$die dx] : [$die dy]}]
      set start [expr {$side in {north south} ? [$die xMin] : [$die yMin]}]
      set along [expr {(($side in {north south} ? $x : $y) - $start) / double($span)}]
      if {$along < $from || $along > $to} {
        result FAIL pin_side [format "%s at %.3f of the %s edge, expected %.2f to %.2f" \
                                $name $along $side $from $to]
        incr misplaced
      }
    }
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$layer ni $pin_layers} {
        result FAIL pin_layer "$name on $layer, expected one of $pin_layers"
        incr misplaced
      }
    }
  }
}
foreach rule $pin_rules {
  if {![dict exists $used_rules [lindex $rule 0]]} {
    result FAIL pin_side "rule [lindex $rule 0] matches no port"
    incr misplaced
  }
}

# Lanes in order from west to east
dict for {side patterns} [dict get $target lanes] {
  set previous ""
  foreach lane {0 1 2 3} {
    set xs {}
    foreach pattern $patterns {
      set pattern [string map [list %d $lane] $pattern]
      dict for {name x} $pin_x {
        if {[string match $pattern $name]} {
          lappend xs $x
        }
      }
    }
    if {![llength $xs]} {
      result FAIL pin_order "no $side pins of lane $lane"
      incr misplaced
      continue
    }
    set west [tcl::mathfunc::min {*}$xs]
    if {$previous ne "" && $west <= $previous} {
      result FAIL pin_order "lane $lane $side pins overlap lane [expr {$lane - 1}]"
      incr misplaced
    }
    set previous [tcl::mathfunc::max {*}$xs]
  }
}

# Pins at the middle of their edge, within 2% of its length
foreach name [dict get $target middle] {
  if {![dict exists $pin_x $name]} {
    result FAIL pin_order "$name is missing"
    incr misplaced
    continue
  }
  set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
  if {abs([dict get $pin_x $name] - $middle) > 0.02 * [$die dx]} {
    result FAIL pin_order "$name is not at the middle of its edge"
    incr misplaced
  }
}

if {!$misplaced} {
  result PASS pin_side "[llength [$block getBTerms]] ports on their sides, layers and lanes"
}

# ----------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------

set macro_orients [dict get $target macro_orients]
set macros 0
set turned 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  incr macros
  set allowed {R0 MY}
  if {[dict exists $macro_orients [$master getName]]} {
    set allowed [dict get $macro_orients [$master getName]]
  }
  if {[$inst getOrient] ni $allowed} {
    result FAIL macro_orient "[$inst getName] is [$inst getOrient], allowed $allowed"
    incr turned
  }
}
if {!$turned} {
  result PASS macro_orient "$macros macros in allowed orientations"
}

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

set scan_net ""
set scan_port [$block findBTerm scan_en]
if {$scan_port ne "NULL"} {
  set scan_net [$scan_port getNet]
}
# The instance that drives SI, looking through buffers and inverters
proc scan_source {inst} {
  set net [[$inst findITerm SI] getNet]
  for {set hops 0} {$hops < 32 && $net ne "NULL"} {incr hops} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# The net behind a chain of buffers, as far back as a port or a gate
proc buffered_source {net} {
  for {set hops 0} {$hops < 32 && $net ne "NULL"} {incr hops} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

set scan_flops 0
set plain_flops 0
set unstitched 0
set loose_enable 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match SDFH* $cell]} {
    incr scan_flops
    if {$scan_net eq "" || [buffered_source [[$inst findITerm SE] getNet]] ne $scan_net} {
      incr loose_enable
    }
    if {[scan_source $inst] eq $inst} {
      incr unstitched
    }
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $cell] && ![string match scan_lockup_* [$inst getName]]} {
    result FAIL scan "[$inst getName] ($cell) is not a scan flop"
    incr plain_flops
  }
}
if {!$scan_flops} {
  result FAIL scan "no scan flops found"
} elseif {$loose_enable} {
  result FAIL scan "$loose_enable scan flops have SE off scan_en"
} elseif {!$plain_flops} {
  result PASS scan "$scan_flops flops, every one a scan flop with SE on scan_en"
}
if {$unstitched} {
  result NOTE scan "chains not stitched yet, not judged: $unstitched flops take SI from their own QN"
}

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

set max_layer [dict get $target max_layer]
set max_level [$block getMaxRoutingLayer]
if {$max_level != [level_of $max_layer]} {
  result FAIL layers "the flow's top routing layer is level $max_level, expected $max_layer"
} else {
  result PASS layers "top routing layer $max_layer"
}

set high_wires 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > [level_of $max_layer]} {
      incr high_wires
      break
    }
  }
}
if {$high_wires} {
  result FAIL layers "$high_wires signal nets route above $max_layer"
}

set supply_layer [dict get $target supply_layer]
set supplies 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  incr supplies
  set top 0
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      set layer [$shape getTechLayer]
      if {[$layer getType] eq "ROUTING"} {
        set top [expr {max($top, [$layer getRoutingLevel])}]
      }
    }
  }
  set pin_top 0
  set bterm [$block findBTerm [$net getName]]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        set pin_top [expr {max($pin_top, [[$shape getTechLayer] getRoutingLevel])}]
      }
    }
  }
  if {$top != [level_of $supply_layer] || $pin_top != [level_of $supply_layer]} {
    result FAIL supply "[$net getName] reaches level $top with pins on level $pin_top, expected $supply_layer"
  } else {
    result PASS supply "[$net getName] tops out on $supply_layer with its pins there"
  }
}

if {!$supplies} {
  result FAIL supply "no supply net"
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

set handle [open $::env(FLOORPLAN_REPORT) w]
foreach line $results {
  puts $handle $line
  puts $line
}
close $handle

if {$failed} {
  puts "check_floorplan: $failed failures"
  exit 1
}
puts "check_floorplan: all targets met"
