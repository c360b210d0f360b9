# ----------------------------------------------------------------------
# stage_checks_selftest.tcl
# Bad cases for the input checks of the tile's stage scripts, run in
# tclsh on the procedures as the stages source them
# ----------------------------------------------------------------------
#
# Each procedure is read from its stage script and defined here, with
# the timer's commands replaced by stubs that answer from the case.
# The good case must give the expected figure and each bad case must
# stop with the stage's error. Any other outcome fails.

set failures 0

proc check {name condition} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS $name"
  } else {
    puts "FAIL $name"
    incr ::failures
  }
}

# Defines procedure NAME from FILE as written there
proc define_from {file name} {
  set handle [open $file r]
  set lines [split [read $handle] "\n"]
  close $handle
  set text ""
  foreach line $lines {
    if {$text eq ""} {
      if {[string match "proc $name *" $line]} {
        set text "$line\n"
      }
    } else {
      append text "$line\n"
    }
    if {$text ne "" && [info complete $text]} {
      uplevel #0 $text
      return
    }
  }
  error "$file defines no procedure $name"
}

proc case_text {file} {
  set handle [open $file r]
  set text [read $handle]
  close $handle
  return $text
}

# Stops with an error whose message matches PATTERN
proc fails_with {script pattern} {
  if {![catch {uplevel 1 $script} message]} {
    return 0
  }
  puts "  stopped: $message"
  return [string match $pattern $message]
}

# ----------------------------------------------------------------------
# Timer stubs
# ----------------------------------------------------------------------

namespace eval sta {}
proc sta::redirect_string_begin {} {}
proc sta::redirect_string_end {} { return $::report_text }
proc report_check_types {args} {}
proc get_full_name {object} { return $object }
proc get_pins {args} {
  set of [lsearch $args -of_objects]
  if {$of >= 0} {
    return [dict get $::net_drivers [lindex $args $of+1]]
  }
  set pattern [lindex $args end]
  set found {}
  foreach pin [dict keys $::pin_values] {
    if {[string match $pattern $pin]} {
      lappend found $pin
    }
  }
  if {![llength $found] && [lsearch $args -quiet] < 0} {
    error "no pin matches $pattern"
  }
  return $found
}
proc get_nets {args} {
  return "net:[lindex $args end]"
}
proc get_cells {args} {
  return [file dirname [lindex $args end]]
}
proc get_property {pin property} {
  set values [dict get $::pin_values $pin]
  if {[dict exists $values $property]} {
    return [dict get $values $property]
  }
  return ""
}

# ----------------------------------------------------------------------
# Slew violators on the global routes (groute stage)
# ----------------------------------------------------------------------

define_from flow/tile/groute.tcl slew_violator_pins
set report_text [case_text tests/cases/groute_slew_report.txt]
check "slew report: four violators read" \
  {[join [slew_violator_pins] " "] eq {rd_lane0_dq[0] launch_reg/QN far_reg/D far_reg/QN}}
set report_text [case_text tests/cases/groute_slew_report_bad.txt]
check "slew report: a violator line in another format stops the stage" \
  [fails_with slew_violator_pins "unparsed slew line: near_reg/QN *"]

# ----------------------------------------------------------------------
# Late latency of the partition view (tree stage, global route stage)
# ----------------------------------------------------------------------

define_from flow/tile/clock_chains.tcl view_latency
set pin_values [dict create]
for {set index 0} {$index < 8} {incr index} {
  dict set pin_values u_pchan$index/clk_core [dict create slew_max 20.0 arrival_min_rise 400.0]
}
check "view latency: late table read at the mean pin slew" \
  {abs([view_latency tests/cases/view_latency.lib max] - 155.0) < 1e-6}
check "view latency: early table read at the mean pin slew" \
  {abs([view_latency tests/cases/view_latency.lib min] - 102.0) < 1e-6}
check "view latency: a view without the late table stops the stage" \
  [fails_with {view_latency tests/cases/view_latency_no_table.lib max} "* gives no max_clock_tree_path table on clk_core"]
dict set pin_values u_pchan3/clk_core slew_max ""
check "view latency: a clock pin without slew stops the stage" \
  [fails_with {view_latency tests/cases/view_latency.lib max} "no slew at u_pchan3/clk_core"]
dict set pin_values u_pchan3/clk_core slew_max 20.0

# ----------------------------------------------------------------------
# Minimum input delays delivered to the partitions (tree stage)
# ----------------------------------------------------------------------

# clk_core at 400 ps at every partition, 155 ps of late view latency,
# so a pin must arrive at 585 ps or later for 30 ps
define_from flow/tile/cts_repair.tcl input_shortfalls
for {set index 0} {$index < 8} {incr index} {
  dict set pin_values u_pchan$index/reg_sel [dict create arrival_min_rise 600.0 arrival_min_fall 601.0]
}
dict set pin_values u_pchan5/reg_sel [dict create arrival_min_rise 590.0 arrival_min_fall 579.5]
set short [input_shortfalls {reg_sel} 30.0 155.0]
check "input delivery: the one pin short is found by its earliest edge" \
  {[dict keys $short] eq {u_pchan5/reg_sel} && abs([dict get $short u_pchan5/reg_sel] - 5.5) < 1e-6}
dict set pin_values u_pchan5/reg_sel [dict create arrival_min_rise "" arrival_min_fall 1e30]
check "input delivery: a pin without an arrival stops the stage" \
  [fails_with {input_shortfalls {reg_sel} 30.0 155.0} "no arrival at u_pchan5/reg_sel"]
dict set pin_values u_pchan5/reg_sel [dict create arrival_min_rise 600.0 arrival_min_fall 601.0]
check "input delivery: a partition without the pins stops the stage" \
  [fails_with {input_shortfalls {reg_wr} 30.0 155.0} "u_pchan0 has no reg_wr pin"]

# ----------------------------------------------------------------------
# TSV input pin slew (tree stage)
# ----------------------------------------------------------------------

# Two pins over 50 ps, behind BUFx4 port buffers of two flavours, and
# one within it. Each repeater halves its pin's slew in this stub.
define_from flow/tile/cts_repair.tcl repeat_inputs
proc pin_xy {pin} {
  return [dict get $::pin_values $pin xy]
}
proc estimate_parasitics {args} {}
set inserted {}
proc insert_buffer {args} {
  set options [dict create {*}$args]
  set pin [dict get $options -load_pins]
  lappend ::inserted [list [dict get $options -buffer_cell] $pin [dict get $options -location]]
  dict set ::pin_values $pin slew_max [expr {[dict get $::pin_values $pin slew_max] / 2.0}]
}
set pin_values [dict create \
  {u_pchan0/tsv_rd_lane0[0]} [dict create slew_max 120.0 xy {10.0 0.0}] \
  {u_pchan0/tsv_rd_lane0[1]} [dict create slew_max 60.0 xy {20.0 0.0}] \
  {u_pchan0/tsv_rd_lane0[2]} [dict create slew_max 30.0 xy {30.0 0.0}] \
  input0 [dict create ref_name BUFx4_ASAP7_75t_SL] input0/Y [dict create xy {10.0 90.0}] \
  input1 [dict create ref_name BUFx4_ASAP7_75t_R] input1/Y [dict create xy {30.0 60.0}] \
  input2 [dict create ref_name BUFx4_ASAP7_75t_SL] input2/Y [dict create xy {30.0 90.0}]]
set net_drivers [dict create \
  {net:u_pchan0/tsv_rd_lane0[0]} input0/Y {net:u_pchan0/tsv_rd_lane0[1]} input1/Y \
  {net:u_pchan0/tsv_rd_lane0[2]} input2/Y]
set pins [list {u_pchan0/tsv_rd_lane0[0]} {u_pchan0/tsv_rd_lane0[1]} {u_pchan0/tsv_rd_lane0[2]}]
repeat_inputs $pins 50.0
check "input slew: a repeater of the port buffer's flavour halfway on each pin over the limit" \
  {$inserted eq [list [list BUFx4_ASAP7_75t_SL {u_pchan0/tsv_rd_lane0[0]} {10.0 45.0}] \
                      [list BUFx4_ASAP7_75t_R {u_pchan0/tsv_rd_lane0[1]} {25.0 30.0}]]}
dict set pin_values {u_pchan0/tsv_rd_lane0[2]} slew_max ""
check "input slew: a pin without slew stops the stage" \
  [fails_with {repeat_inputs [list {u_pchan0/tsv_rd_lane0[2]}] 50.0} {no slew at u_pchan0/tsv_rd_lane0?2?}]

# ----------------------------------------------------------------------
# Lockup latches beside their launching flop (stitch stage)
# ----------------------------------------------------------------------

# Objects of the database as procedures: an instance answers getName,
# findITerm, getBBox, setLocation and setPlacementStatus, a pin getNet,
# getInst and isOutputSignal, and a net getITerms
define_from flow/common/scan_stitch.tcl net_driver
define_from flow/common/scan_stitch.tcl plain_name
define_from flow/common/scan_stitch.tcl inst_center
define_from flow/tile/stitch.tcl place_lockups_beside_launch
proc stub_inst {name box} {
  set ::inst_box($name) $box
  proc inst:$name {method args} [string map [list NAME $name] {
    switch $method {
      getName            { return NAME }
      findITerm          { return pin:NAME/[lindex $args 0] }
      getBBox            { return box:NAME }
      setLocation        { set ::placed(NAME) $args }
      setPlacementStatus {}
    }
  }]
  proc box:$name {method} [string map [list NAME $name] {
    lassign $::inst_box(NAME) x0 y0 x1 y1
    return [dict get [dict create xMin $x0 yMin $y0 xMax $x1 yMax $y1] $method]
  }]
}
# Net N joins the output pin OUT to the input pins of the list
proc stub_net {net out inputs} {
  set ::pin_net($out) $net
  set ::pin_output($out) 1
  foreach pin $inputs {
    set ::pin_net($pin) $net
    set ::pin_output($pin) 0
  }
  proc net:$net {method} [list return [lmap pin [concat [list $out] $inputs] {list pin:$pin}]]
}
proc unknown {command args} {
  if {[regexp {^pin:(.*)/([^/]+)$} $command -> inst term]} {
    set pin $inst/$term
    switch [lindex $args 0] {
      getNet         { return net:$::pin_net($pin) }
      getInst        { return inst:$inst }
      isOutputSignal { return $::pin_output($pin) }
    }
  }
  error "invalid command name \"$command\""
}
proc block_find {method name} {
  if {[info commands inst:$name] eq ""} {
    return NULL
  }
  return inst:$name
}
set block block_find
stub_inst launch_reg {100 200 140 240}
stub_inst capture_reg {900 200 940 240}
stub_inst other_reg {500 200 540 240}
stub_inst scan_lockup_16_0 {880 200 900 240}
stub_net chain_a launch_reg/QN {scan_lockup_16_0/D}
array set placed {}
check "lockup latches: a latch driven by its launching flop stands at that flop" \
  {[place_lockups_beside_launch {{scan_lockup_16_0 launch_reg capture_reg}}] == 1 &&
   $placed(scan_lockup_16_0) eq {120 220}}
stub_net chain_b other_reg/QN {scan_lockup_16_0/D}
check "lockup latches: a latch driven by another flop stops the stage" \
  [fails_with {place_lockups_beside_launch {{scan_lockup_16_0 launch_reg capture_reg}}} \
     "lockup latch scan_lockup_16_0 is not driven by its launching flop launch_reg"]
check "lockup latches: a latch missing from the database stops the stage" \
  [fails_with {place_lockups_beside_launch {{scan_lockup_16_9 launch_reg capture_reg}}} \
     "lockup latch scan_lockup_16_9 not found"]
rename unknown {}

if {$failures} {
  puts "stage_checks_selftest: $failures checks failed"
  exit 1
}
puts "stage_checks_selftest: the good cases read and the bad cases stopped as expected"
