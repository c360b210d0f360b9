# ----------------------------------------------------------------------
# cts_repair.tcl
# Tile timing repair after the tree at SS and FF
# ----------------------------------------------------------------------

source flow/common/tile_platform.tcl
source flow/tile/clock_chains.tcl
set_thread_count $thread_count

set mode   $::env(TILE_REPAIR_MODE)
set sdc    $::env(TILE_SDC)
set input  $::env(TILE_REPAIR_INPUT)
set output $::env(TILE_REPAIR_OUTPUT)

# Longest wire that design repair leaves unbuffered, in um
set max_wire_length 100

# Largest slew at a partition's TSV input pin on the placement estimate
# at SS, in ps (the routed wires read up to 1.5 times the estimate)
set tsv_pin_slew 50.0

# Both corners are loaded for repair. The log macro has a typical view
# only, which serves both corners under the SDC's derate on it.
suppress_message STA 1212
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [corner_libs $corner $vt_list] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $log_ram_lib
  read_liberty -corner $corner [pchan_lib $corner $mode]
}
read_db $build_dir/$input.odb

# Port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $sdc
source /opt/signoff/sdc.tcl

# The read window is a forwarded clock against data through the same
# partition. With two corners loaded, rdqs gets a latency mixed from
# both, so repair would move the launch outputs against a strobe that
# does not exist. The exception lives in this session alone, and the
# window is judged one corner a session by report.tcl.
set_false_path -to [get_ports pc*_rd_*]

source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_signal_layer-M7 -clock $min_clock_layer-M7

# The hold cells are freed for hold repair, where one of them replaces
# several buffers
set hold_cells {}
foreach flavour {L R} {
  lappend hold_cells HB1xp67_ASAP7_75t_$flavour HB2xp67_ASAP7_75t_$flavour \
                     HB3xp67_ASAP7_75t_$flavour HB4xp67_ASAP7_75t_$flavour
}
set_dont_use $dont_use_cells
unset_dont_use $hold_cells

estimate_parasitics -placement

# Hold cells by instance name, less those named in an exclusion list
proc hold_cell_names {{exclude {}}} {
  set skip [dict create]
  foreach name $exclude {
    dict set skip $name 1
  }
  set names {}
  foreach inst [get_cells -quiet hold*] {
    set name [get_full_name $inst]
    if {![dict exists $skip $name] && [regexp {^HB\dxp67_} [get_property $inst ref_name]]} {
      lappend names $name
    }
  }
  return $names
}

# Each hold cell takes the smallest size that keeps the worst hold slack
# through it at the margin, over the corners loaded
proc resize_hold_cells {names margin} {
  set resized 0
  foreach name $names {
    set inst [get_cells $name]
    regexp {^HB(\d)xp67_ASAP7_75t_(\w+)$} [get_property $inst ref_name] -> size flavour
    set output [get_pins $name/Y]
    for {set smaller 1} {$smaller < $size} {incr smaller} {
      replace_cell $inst HB${smaller}xp67_ASAP7_75t_$flavour
      set hold [get_property $output slack_min]
      if {$hold ne "" && $hold >= $margin} {
        incr resized
        break
      }
    }
    if {$smaller == $size} {
      replace_cell $inst HB${size}xp67_ASAP7_75t_$flavour
    }
  }
  puts "Hold cells brought to a smaller size: $resized of [llength $names]"
}

# Hold cells driven from a port move onto their load's location, left
# to the legaliser
proc move_port_hold_cells {names} {
  set block [ord::get_db_block]
  set moved 0
  foreach name $names {
    set input_net [get_nets -of_objects [get_pins $name/A]]
    if {![llength [get_ports -quiet -of_objects $input_net]]} {
      continue
    }
    set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction==input"]
    if {[llength $loads] != 1} {
      continue
    }
    set load_inst [$block findInst [get_full_name [get_cells -of_objects $loads]]]
    if {$load_inst eq "NULL" || [$load_inst getMaster] eq "NULL" || [[$load_inst getMaster] isBlock]} {
      continue
    }
    lassign [$load_inst getLocation] x y
    set inst [$block findInst $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts "Hold cells on a port's net moved beside their load: $moved of [llength $names]"
}

# Minimum input delays that the partitions state
#
# The partition's constraints give its log read data inputs a minimum
# delay of 10 ps, and its register bus inputs 25 ps, from the mean
# clk_core arrival at its registers, and the flat timing script checks
# that the tile delivers them. PC7's read data came 7.7 ps after that
# mean at FF in run tile-route-13, and u_pchan6's register bus 24.6 ps
# in run tile-route-14, while their hold through the view kept tens of
# picoseconds, so hold repair never saw them. This session has no mean
# register arrival inside a partition, only the view's late clock tree
# path, its latest register, which is never before the mean. Each such
# pin therefore gets its earliest arrival at FF, without the derates as
# the flat script reads it, at least the stated delay plus a margin
# after the partition's clk_core pin plus that late latency. The margin
# covers the later levelling of the log clusters on the global routes
# and after routing. A pin short of it gets a hold cell ahead of the
# inverter or buffer that drives it (so that the flop's scan link is
# not delayed), sized up in rounds; a pin still short after the largest
# is reported.
proc input_shortfalls {patterns target late} {
  set short [dict create]
  for {set index 0} {$index < 8} {incr index} {
    set clock_arrival [get_property [get_pins u_pchan$index/clk_core] arrival_min_rise]
    if {$clock_arrival eq "" || abs($clock_arrival) >= 1e9} {
      error "no clk_core arrival at u_pchan$index"
    }
    set pins {}
    foreach pattern $patterns {
      set found [get_pins -quiet u_pchan$index/$pattern]
      if {![llength $found]} {
        error "u_pchan$index has no $pattern pin"
      }
      lappend pins {*}$found
    }
    foreach pin $pins {
      set earliest ""
      foreach property {arrival_min_rise arrival_min_fall} {
        set arrival [get_property $pin $property]
        if {$arrival ne "" && abs($arrival) < 1e9 && ($earliest eq "" || $arrival < $earliest)} {
          set earliest $arrival
        }
      }
      if {$earliest eq ""} {
        error "no arrival at [get_full_name $pin]"
      }
      set delivered [expr {$earliest - $clock_arrival - $late}]
      if {$delivered < $target} {
        dict set short [get_full_name $pin] [expr {$target - $delivered}]
      }
    }
  }
  return $short
}

proc deliver_inputs {label patterns stated margin} {
  set block [ord::get_db_block]
  set late [view_latency [pchan_lib FF] max]
  set target [expr {$stated + $margin}]
  set_timing_derate -early 1.0
  set_timing_derate -late  1.0
  estimate_parasitics -placement
  set short [input_shortfalls $patterns $target $late]
  puts [format "%s: %d pins short of %.1f ps after clk_core plus the late view latency (%.1f ps at FF), up to %.1f ps" \
    $label [dict size $short] $target $late [tcl::mathfunc::max 0 {*}[dict values $short]]]
  # Hold cell of each delayed driver input, by the driver's input pin
  set cells [dict create]
  for {set round 0} {$round < 4 && [dict size $short]} {incr round} {
    foreach pin_name [dict keys $short] {
      set pin [get_pins $pin_name]
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      set load $pin
      set driver_cell [get_cells -of_objects $driver]
      if {[regexp {^(BUF|INV)} [get_property $driver_cell ref_name]]} {
        set load [get_pins [get_full_name $driver_cell]/A]
      }
      set key [get_full_name $load]
      if {![dict exists $cells $key]} {
        lassign [[sta::sta_to_db_inst $driver_cell] getLocation] x y
        set dbu [$block getDbUnitsPerMicron]
        set name [get_full_name [insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $load \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name input_delay -net_name input_delay_net]]
        dict set cells $key [list $name 1]
      } elseif {$round > 0} {
        lassign [dict get $cells $key] name size
        if {$size < 4} {
          incr size
          replace_cell [get_cells $name] HB${size}xp67_ASAP7_75t_R
          dict set cells $key [list $name $size]
        }
      }
    }
    estimate_parasitics -placement
    set short [input_shortfalls $patterns $target $late]
    puts [format "%s, round %d: %d hold cells, %d pins still short, up to %.1f ps" $label $round \
      [dict size $cells] [dict size $short] [tcl::mathfunc::max 0 {*}[dict values $short]]]
  }
  dict for {pin shortfall} $short {
    puts [format "%s pin still short: %s by %.1f ps" $label $pin $shortfall]
  }
  # The constraints' own derates again
  source constraints/common.sdc
}

# TSV input pin slew
#
# The partition is closed with its inputs driven by a BUFx4 at its pin
# (the constraints' driving cell), about 20 ps of slew, and its view
# gives setup over the pin's slew. The TSV inputs' port buffers stand at
# the north edge and drive up to 90 um of wire across the north band to
# the partition pins: in run tile-route-16 pc6_tsv_rd_lane3[9] reached
# its pin at 119.5 ps of slew at SS, where the view asks 64.6 ps of
# setup against about 31 ps at 20 ps, and read -2.9 ps (hold at FF
# +95.3 ps). The slew is the wire's: in a probe, port buffers sized up
# to BUFx12f left 989 of 1,068 such pins over 50 ps on the placement
# estimate. Each pin over the limit therefore gets a repeater, a BUFx4
# of its port buffer's flavour, halfway between that buffer and the
# pin, which halves the wire that each stage drives. Hold at FF on
# those pins had 47 ps or more to give.
proc pin_xy {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} {
    error "no location for [get_full_name $pin]"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc repeat_inputs {pins limit} {
  set repeated 0
  set left {}
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew >= 1e9} {
      error "no slew at [get_full_name $pin]"
    }
    if {$slew <= $limit} {
      continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} {
      error "[get_full_name $pin] has [llength $driver] drivers"
    }
    set cell [get_cells -of_objects $driver]
    if {![regexp {^BUFx\w+_ASAP7_75t_(\w+)$} [get_property $cell ref_name] -> flavour]} {
      lappend left "[get_full_name $pin] (driven by [get_property $cell ref_name])"
      continue
    }
    lassign [pin_xy $driver] x0 y0
    lassign [pin_xy $pin] x1 y1
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_$flavour -load_pins $pin \
      -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
      -buffer_name input_repeater -net_name input_repeater_net
    incr repeated
  }
  estimate_parasitics -placement
  set over {}
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      lappend over [format "%s (%.1f ps)" [get_full_name $pin] $slew]
    }
  }
  puts [format "Input pins over %.1f ps of slew: %d repeated, %d left alone, %d over after%s" $limit \
    $repeated [llength $left] [llength $over] [expr {[llength $over] ? ": [join [lrange $over 0 19] {, }]" : ""}]]
  foreach entry $left {
    puts "Input pin left alone: $entry"
  }
}

proc report_slacks {label} {
  puts "---- $label"
  report_wns -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}

# ----------------------------------------------------------------------
# Functional mode
# ----------------------------------------------------------------------

if {$mode eq "func"} {
  report_slacks "after the tree"

  # test_mode and test_clk are constants in this mode, so repair would
  # not see their nets, which cross the tile to both clock muxes and the
  # partitions' test clock pins. Their trees come from the test clock
  # stage, and they are released here so that repair_design checks them.
  set_dont_use $hold_cells
  unset_case_analysis [get_ports {test_mode test_clk}]
  repair_design
  set_case_analysis 0 [get_ports {test_mode test_clk}]

  # Nets along the partitions' north edges came out of routing with up to
  # 1.6 times the slew estimated here (0.47 ns at the far repeater of a
  # 191 um register bus net in run tile-route-3), so wires are cut and
  # slews repaired with 20% margin. At 150 um, five scan links of 120 to
  # 140 um from a flop's output still came out at up to 0.337 ns against
  # 0.32 (run tile-route-7), so the cut is at 100 um. The test nets stay
  # held for this pass, so that the test clock balance is kept.
  repair_design -max_wire_length $max_wire_length -slew_margin 20
  # The TSV read and status inputs cross the north band to the
  # partitions' pins, and their wires lose more from placement to
  # routing than the repair margin: pc4_tsv_rd_lane3[10] into u_pchan4
  # met setup here with the 5 ps margin and read -3.2 ps at SS in the
  # final report (run tile-route-14), its pin at 119 ps of slew, where
  # the partition's view asks 63.7 ps of setup. This session alone
  # times their setup 10 ps tighter; their hold keeps the constraints'
  # own minimum.
  set tsv_inputs [get_ports {pc*_tsv_rd_* pc*_tsv_status_*}]
  set_input_delay {*}[at_mean_arrival clk_core] -max 450 $tsv_inputs
  estimate_parasitics -placement
  repeat_inputs [get_pins {u_pchan*/tsv_rd_* u_pchan*/tsv_status_*}] $tsv_pin_slew
  repair_timing -setup -setup_margin 5 -repair_tns 100
  report_slacks "after setup repair"

  # Hold margin for the flat timing, where hold reads a few picoseconds
  # worse than through the partition's view
  #
  # The TSV status inputs keep the constraints' own minimum input delay.
  # Runs tile-route-5 to tile-route-11 gave them 15 ps more in this
  # session, after PC1 read -4.3 ps of hold at FF in sign-off with 6 ps
  # of margin here (run tile-route-5), on views that asked those pins
  # for up to 30 ps more hold than their own netlist does. On the views
  # indexed by slew, the 15 ps put HB4 hold cells ahead of some of them,
  # whose routed wires gave up to +92 ps of hold at FF against the 21 ps
  # asked, and down to -90.5 ps of setup at SS (run tile-route-13, first
  # round).

  # The register bus stage that captures the partitions' read data held
  # hold through the partition's view and missed it flat by 5.1 ps at FF
  # (run tile-route-11), 11 ps from the view's +6 ps here: its registers
  # take 12 ps more hold uncertainty in this session alone (flat hold
  # +19.5 ps at FF in run tile-route-12).
  set bus_clock_pins [get_pins -quiet u_reg_bus.u_stage_mid.rdata_in*/CLK]
  if {![llength $bus_clock_pins]} {
    error "no register bus capture register found"
  }
  set_clock_uncertainty -hold 20.0 $bus_clock_pins
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin 6 -allow_setup_violations
  set_dont_use $hold_cells
  repair_timing -setup -setup_margin 5 -repair_tns 100
  report_slacks "after hold repair"

  deliver_inputs "Log read data" {log_rd_data*} 10.0 5.0
  deliver_inputs "Register bus" {reg_sel reg_wr reg_addr* reg_wdata*} 25.0 5.0
  report_slacks "after the minimum input delay delivery"
}

# ----------------------------------------------------------------------
# Shift mode
# ----------------------------------------------------------------------

# scan_en is free in this mode, so the shift paths through the scan
# inputs and the capture paths both get their hold repaired here
if {$mode eq "shift"} {
  report_slacks "shift mode after functional repair"

  # scan_en is held by case analysis in the functional constraints, so
  # only this session sees its tree from the test clock stage and checks
  # it for slew and capacitance.
  # Routing added about 300 ps to the scan enable's buffer chain in
  # tile-route-2, so shift paths are repaired with that much margin.
  # Scan links between the log lanes came out of routing at up to
  # 0.344 ns of slew at SS against 0.32 (run tile-route-5), so wires are
  # cut and slews repaired with 20% margin, as in the functional session.
  set_dont_use $hold_cells
  repair_design -max_wire_length $max_wire_length -slew_margin 20
  repair_timing -setup -setup_margin 400 -repair_tns 100
  report_slacks "shift mode after setup repair"

  # A hold buffer on a chain's last flop for one of its capture paths
  # also delayed the flop's scan_out branch, which has a 400 ps budget in
  # the functional mode (scan_out[23] at -106 ps at SS after the tree, run
  # tile-route-4). The nets from each scan_out back to its chain's last
  # flop are kept from hold repair, so that the capture branch alone is
  # buffered.
  set scan_out_nets {}
  foreach port [get_ports scan_out*] {
    set net [get_nets [get_full_name $port]]
    while {1} {
      lappend scan_out_nets $net
      set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
      if {[llength $driver] != 1} {
        break
      }
      set cell [get_cells -of_objects $driver]
      if {![regexp {^(BUF|INV)} [get_property $cell ref_name]]} {
        break
      }
      set net [get_nets -of_objects [get_pins [get_full_name $cell]/A]]
    }
  }
  puts "Scan output nets kept from hold repair: [llength $scan_out_nets]"

  # After routing, the APB registers' test_clk branch drifted about 32 ps
  # against the core registers' from the balance set by the test clock
  # stage, and hold from the APB registers into core capture registers
  # (u_apb.request_addr_q to cmd_addr) read -25.9 ps at SS, and the TSV
  # status inputs into PC1 -12.0 ps at FF (run tile-route-5).
  # This session alone gives those paths 40 and 20 ps more margin: a
  # minimum delay from the APB registers to every other register, and a
  # minimum input delay on the TSV inputs below the constraints' own.
  set core_registers {}
  foreach cell [all_registers] {
    if {![string match u_apb.* [get_full_name $cell]]} {
      lappend core_registers $cell
    }
  }
  set_min_delay 40 -from [get_cells u_apb.*] -to $core_registers
  set test [at_mean_arrival test_clk]
  set_input_delay {*}$test -min -20 [get_ports pc*_tsv_status_*]
  set_dont_touch $scan_out_nets
  unset_dont_use $hold_cells
  set functional_hold_cells [hold_cell_names]
  repair_timing -hold -hold_margin 6 -allow_setup_violations
  unset_dont_touch $scan_out_nets
  report_slacks "shift mode after hold repair"

  # Shift-mode hold repair sees none of the functional budgets, and an
  # HB4 that it put on the TSV status inputs came out of routing at
  # 178 ps at SS, -119.3 ps of functional setup on
  # pc2_tsv_status_seq[0] into u_pchan2, which functional repair had
  # left without a hold cell (run tile-route-13, second round). Each hold
  # cell of this session takes the smallest of HB1 to HB4 that keeps
  # its hold at the margin, so that it adds no more delay than shift
  # hold needs. Functional hold cells are left alone.
  #
  # The repair put those cells beside the port, where the weak cell drove
  # the wire across the tile to the port's input buffer (an HB1 there
  # still read 98 ps at SS on 8.2 fF, -25.5 ps of functional setup). A
  # hold cell on a port's net stands beside its load instead, so that the
  # port drives the long wire.
  set shift_hold_cells [hold_cell_names $functional_hold_cells]
  resize_hold_cells $shift_hold_cells 6.0
  move_port_hold_cells $shift_hold_cells
  estimate_parasitics -placement
  report_slacks "shift mode after hold cell sizing"
}

# ----------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_slacks "$mode mode, legalized"
write_db $build_dir/$output.odb
