# ----------------------------------------------------------------------
# cts_test_clock.tcl
# Balance the test clock branches ahead of the clock muxes
# ----------------------------------------------------------------------

source flow/common/platform.tcl
source flow/common/vt.tcl
set_thread_count 4

set out_dir   $::env(PCHAN_BUILD)
set shift_sdc $::env(PCHAN_SHIFT_SDC)

suppress_message STA 1212
foreach lib [corner_libs SS $vt_list] {
  read_liberty $lib
}
read_db $out_dir/cts_tree.odb

set ::clock_tree_built 1
read_sdc $shift_sdc

source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
unset_timing_derate
report_worst_slack -max > /dev/null

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------

# scan_en is held by case analysis in the functional constraints, so only
# a session in shift mode sees its fan-out of every scan flop and buffers
# it for slew and capacitance. This runs ahead of the delay chain, since
# it also buffers the test_clk net to the muxes, which moved the core
# arrival by 68 ps after the chain had been matched to it.
set_dont_use $dont_use_cells
repair_design
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Registers by root
# ----------------------------------------------------------------------

# In shift mode every root carries test_clk, and the lane trees are much
# shorter than the core tree. A capture cycle times the lane-to-core
# paths on test_clk, so the lane branches get the difference as delay
# ahead of their muxes, where the functional clocks never pass.
set lane_pins {}
set core_pins {}
foreach pin [all_registers -clock test_clk -clock_pins] {
  set group [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getGroup]
  if {$group ne "NULL" && [string match lane*_cluster [$group getName]]} {
    lappend lane_pins $pin
  } else {
    lappend core_pins $pin
  }
}
puts "Test clock registers: [llength $core_pins] core, [llength $lane_pins] lane"

set lane_muxes {}
foreach lane {0 1 2 3} {
  lappend lane_muxes [[lindex [[[$block findBTerm wdqs$lane] getNet] getITerms] 0] getInst]
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# ----------------------------------------------------------------------
# Delay chain
# ----------------------------------------------------------------------

# The test clock input of each lane mux, behind the shared test_clk gate
set test_inputs {}
foreach mux $lane_muxes {
  lappend test_inputs [get_pins [$mux getName]/B]
}

set core_arrival [mean_arrival $core_pins]
set gap [expr {$core_arrival - [mean_arrival $lane_pins]}]
puts [format "Test clock: core %.1f ps, lanes %.1f ps behind" $core_arrival $gap]

set lane_x 0
foreach mux $lane_muxes {
  incr lane_x [lindex [$mux getLocation] 0]
}
set lane_x [expr {$lane_x / [llength $lane_muxes] / double($dbu)}]
set chain_y [expr {[[$block getCoreArea] yMin] / double($dbu) + 9.5}]

set stage 0
set loads $test_inputs
while {$stage < 16} {
  set buffer [get_full_name [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $loads \
    -location [list $lane_x $chain_y] \
    -buffer_name test_clock_delay_$stage -net_name test_clock_delay_net_$stage]]
  estimate_parasitics -placement
  # The chain takes the lane muxes off the test_clk net, which speeds up
  # the core branch too, so both sides are measured again
  set new_gap [expr {[mean_arrival $core_pins] - [mean_arrival $lane_pins]}]
  if {abs($new_gap) >= abs($gap)} {
    remove_buffers [get_cells $buffer]
    estimate_parasitics -placement
    break
  }
  set gap $new_gap
  set loads [get_pins $buffer/A]
  incr stage
}
set core_arrival [mean_arrival $core_pins]
set gap [expr {$core_arrival - [mean_arrival $lane_pins]}]
puts [format "Test clock: %d delay stages, lanes %.1f ps behind the core" $stage $gap]

detailed_placement
check_placement -verbose
global_connect
write_db $out_dir/cts_balanced.odb
