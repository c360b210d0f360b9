# ----------------------------------------------------------------------
# clock_chains.tcl
# Tile clock tree queries and the delay chain model
# ----------------------------------------------------------------------

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Clock pins of the registers that a clock net reaches through buffers
proc register_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      # The tree builder's dummy loads drive nothing
      set next [output_net $inst]
      if {$next ne "NULL"} {
        set pins [concat $pins [register_clock_pins $next]]
      }
    } elseif {![[$inst getMaster] isBlock]} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

# A chain is made of hold cells, which give 25 to 60 ps each at SS in
# steps of about 11 ps, so that a cluster takes two or three cells where
# plain buffers took up to ten. They scale from SS to FF as the
# partition's own tree does (0.59 against 0.60).
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set delay_base  14.0
set delay_step  11.5

# Sizes (least to 4) of a chain of at least count cells that gives
# about delay ps, where scale is the measured delay over the model's
proc chain_sizes {delay scale count {least 1}} {
  global delay_base delay_step
  set largest [expr {$scale * ($delay_base + 4 * $delay_step)}]
  if {$count == 0 && $delay < $scale * ($delay_base + $delay_step) / 2} {
    return {}
  }
  set count [expr {max($count, int(ceil($delay / $largest)))}]
  set units [expr {int(round(($delay / $scale - $count * $delay_base) / $delay_step))}]
  set units [expr {min(4 * $count, max($least * $count, $units))}]
  set sizes {}
  for {set cell 0} {$cell < $count} {incr cell} {
    lappend sizes [expr {$units / $count + ($cell < $units % $count ? 1 : 0)}]
  }
  return $sizes
}

# Partition latency from the clock tree path arcs of its view. The view
# gives them over the clock pin's transition (flow/common/slew_model.tcl),
# and the latency is read at the mean slew of the eight partitions'
# clock pins in the current timing, about 4 ps above the ideal-slew
# value at SS. The timer must have been updated.
proc view_latency {lib_file kind {clock_pin clk_core}} {
  set handle [open $lib_file r]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$clock_pin\")" $text]
  if {$start < 0} {
    error "$lib_file has no $clock_pin pin"
  }
  set text [string range $text $start end]
  set pattern [string map [list KIND $kind] {timing_type\s*:\s*KIND_clock_tree_path\s*;\s*cell_rise\(clock_tree_slew\)\s*\{\s*index_1\("([^"]*)"\);\s*values\("([^"]*)"\)}]
  if {![regexp $pattern $text -> index values]} {
    error "$lib_file gives no ${kind}_clock_tree_path table on $clock_pin"
  }
  set index  [split [string map {" " ""} $index] ,]
  set values [split [string map {" " ""} $values] ,]
  if {[llength $index] < 2 || [llength $index] != [llength $values]} {
    error "$lib_file: ${kind}_clock_tree_path on $clock_pin is not a table over slew"
  }
  set slews {}
  foreach pin [get_pins u_pchan*/$clock_pin] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew >= 1e9} {
      error "no slew at [get_full_name $pin]"
    }
    lappend slews $slew
  }
  if {[llength $slews] != 8} {
    error "[llength $slews] partition $clock_pin pins, not 8"
  }
  set slew [expr {[tcl::mathop::+ {*}$slews] / 8.0}]
  # Linear between the two points around the slew, and beyond the ends
  set last [expr {[llength $index] - 2}]
  set segment 0
  while {$segment < $last && $slew > [lindex $index [expr {$segment + 1}]]} {
    incr segment
  }
  lassign [lrange $index $segment $segment+1] x0 x1
  lassign [lrange $values $segment $segment+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# ----------------------------------------------------------------------
# Log clusters
# ----------------------------------------------------------------------

proc find_part {pattern} {
  set cells [get_cells $pattern]
  if {[llength $cells] != 1} {
    error "[llength $cells] cells match $pattern, not one"
  }
  return [sta::sta_to_db_inst $cells]
}

# The clock pins of the log macros behind the macro feed
proc macro_pins {feed} {
  set pins {}
  foreach iterm [[output_net $feed] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    foreach load [[output_net [$iterm getInst]] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        lappend pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      }
    }
  }
  return $pins
}

# Registers behind the cluster's clock gates, which hang on its tap
proc gated_pins {tap} {
  set pins {}
  foreach iterm [[output_net $tap] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
      set pins [concat $pins [register_clock_pins [output_net $inst]]]
    }
  }
  return $pins
}

# Buffers of a cluster's far groups, which the tree stage gives to
# registers far from every cluster, by group number
proc far_parts {index} {
  set parts [dict create]
  foreach cell [get_cells -quiet log${index}_far*] {
    set inst [sta::sta_to_db_inst $cell]
    if {![regexp "^log${index}_far(\\d+)_" [$inst getName] -> group]} {
      error "[$inst getName] is not a far group buffer of log cluster $index"
    }
    dict set parts $group $inst
  }
  return $parts
}

# Parts, clock pins and partition pin of every log cluster, found by the
# names that the tree stage gave them
proc log_clusters {} {
  set clusters [dict create]
  for {set index 0} {$index < 8} {incr index} {
    set tap    [find_part log${index}_tap*]
    set direct [find_part log${index}_direct*]
    set feed   [find_part log${index}_macro_feed*]
    set far    [far_parts $index]
    set far_registers {}
    dict for {group buffer} $far {
      set far_registers [concat $far_registers [register_clock_pins [output_net $buffer]]]
    }
    dict set clusters $index [dict create \
      tap $tap direct $direct feed $feed far $far \
      gated     [gated_pins $tap] \
      registers [register_clock_pins [output_net $direct]] \
      far_registers $far_registers \
      macros    [macro_pins $feed] \
      pin       [get_pins u_pchan$index/clk_core]]
  }
  return $clusters
}

proc arrival_range {pins} {
  set values [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [list [tcl::mathfunc::min {*}$values] [mean_arrival $pins] [tcl::mathfunc::max {*}$values]]
}

# Clock pins of every register of a cluster
proc cluster_registers {parts} {
  return [concat [dict get $parts gated] [dict get $parts registers] [dict get $parts far_registers]]
}

# Arrivals of every cluster against its partition pin plus the view's
# latency, as report rows
proc cluster_rows {clusters latency} {
  set rows {}
  dict for {index parts} $clusters {
    set top [cluster_registers $parts]
    lassign [arrival_range $top] least mean largest
    set target [expr {[get_property [dict get $parts pin] arrival_max_rise] + $latency}]
    lappend rows [format "%-8s %6d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" log$index [llength $top] \
      $least $mean $largest $target [mean_arrival [dict get $parts gated]] \
      [mean_arrival [dict get $parts registers]] [mean_arrival [dict get $parts macros]]]
  }
  return $rows
}

# ----------------------------------------------------------------------
# Delay chains of the log clusters
# ----------------------------------------------------------------------

proc input_net {inst} {
  return [[$inst findITerm A] getNet]
}

# Chain cells in front of a load, from the front, by walking back from
# the load while the driver is one of the chain's own cells
proc chain_cells {load prefix} {
  set cells {}
  set driver [net_driver [input_net $load]]
  while {$driver ne "NULL" && [string match ${prefix}* [$driver getName]]} {
    set cells [linsert $cells 0 $driver]
    set driver [net_driver [input_net $driver]]
  }
  return $cells
}

# Gap of each chain in ps, positive where the chain must add delay: each
# cluster's ungated registers and macros against its gated registers,
# and the cluster against its partition pin plus the view's latency
proc cluster_gaps {} {
  global clusters pchan_late
  set gaps [dict create]
  dict for {index parts} $clusters {
    set gated [mean_arrival [dict get $parts gated]]
    dict set gaps direct$index [expr {$gated - [mean_arrival [dict get $parts registers]]}]
    dict set gaps macro$index  [expr {$gated - [mean_arrival [dict get $parts macros]]}]
    dict for {group buffer} [dict get $parts far] {
      dict set gaps far${index}_$group [expr {$gated - [mean_arrival [register_clock_pins [output_net $buffer]]]}]
    }
    set target [expr {[get_property [dict get $parts pin] arrival_max_rise] + $pchan_late}]
    set top [cluster_registers $parts]
    dict set gaps cluster$index [expr {$target - [mean_arrival $top]}]
  }
  return $gaps
}

# Each chain is known by its load and the prefix of its cells
proc cluster_chains {clusters} {
  set chains [dict create]
  dict for {index parts} $clusters {
    dict set chains direct$index  [list [dict get $parts direct] log_direct$index]
    dict set chains macro$index   [list [dict get $parts feed] log_macro$index]
    dict for {group buffer} [dict get $parts far] {
      dict set chains far${index}_$group [list $buffer log_far${index}_$group]
    }
    dict set chains cluster$index [list [dict get $parts tap] log_cluster$index]
  }
  return $chains
}
