# ----------------------------------------------------------------------
# slew_model.tcl
# Timing model indexed by input slew, with the derates' cost
# ----------------------------------------------------------------------

# write_timing_model gives scalar setup and hold constraints and
# clock-to-output tables over load alone, at the input slew of its
# session and without the derates.
#
# Slew: the first cell behind each input gains about a third of its
# input slew in delay (24 to 29 ps from an ideal slew to 80 ps, at SS
# and FF alike, on the partition), and the tile drives the partition's
# data inputs at 7 to 310 ps and its clock pins at 8 to 29 ps (run
# release-1). A model at one slew is wrong at every other, so one is
# written for each pair of data and clock input slew, and views_merge.py
# indexes every table of the view by them. Beyond the last point the
# timer extrapolates.
#
# Derates: the timer of the level above derates the view's arcs but not
# its setup and hold constraints, so the paths behind an input missed 5%
# of their data and clock delays there: setup on the partition's
# tsv_status_seq[3] read 19.4 ps better through the view than in the
# partition's own session at SS (data 175 ps, clock 213 ps). Each grid
# point records, for every data input, the worst setup and hold slack
# through it with the constraints' derates and without them, and
# views_merge.py adds the difference to the input's constraints.
#
# The session has the level's constraints read and its parasitics
# loaded. The derates are removed from it on return.

set slew_model_data_slews  {0 20 40 80 160 320}
set slew_model_clock_slews {0 40}

# Ports that the session's constraints hold constant (slew_model_parked)
# are left out of the grid. A held clock pin still lends its slew where
# it meets the clock path at a mux, which in shift mode moved rdqs's arc
# from test_clk by 1.3 ps with a slew that the pin never has.
proc slew_model_inputs {} {
  set not_clocks [all_inputs -no_clocks]
  set data {}
  foreach port $not_clocks {
    if {![info exists ::slew_model_parked] || [lsearch -exact $::slew_model_parked [get_full_name $port]] < 0} {
      lappend data $port
    }
  }
  set clocks {}
  foreach port [all_inputs] {
    if {[lsearch -exact $not_clocks $port] < 0} {
      lappend clocks $port
    }
  }
  if {![llength $clocks]} {
    error "slew_model: no clock input found"
  }
  return [list $data $clocks]
}

# Worst setup and hold slack through each data input, rising and falling
proc slew_model_slacks {data_inputs} {
  set slacks {}
  foreach port $data_inputs {
    set row {}
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      set slack [get_property $port $property]
      if {$slack eq "" || abs($slack) >= 1e9} {
        set slack -
      }
      lappend row $slack
    }
    dict set slacks [get_full_name $port] $row
  }
  return $slacks
}

proc write_slew_model {library out_lib grid_dir} {
  lassign [slew_model_inputs] data_inputs clock_inputs
  file mkdir $grid_dir

  foreach data_slew $::slew_model_data_slews {
    foreach clock_slew $::slew_model_clock_slews {
      set_input_transition $data_slew $data_inputs
      set_input_transition $clock_slew $clock_inputs
      set derated($data_slew,$clock_slew) [slew_model_slacks $data_inputs]
    }
  }
  unset_timing_derate

  set grid_libs {}
  foreach data_slew $::slew_model_data_slews {
    foreach clock_slew $::slew_model_clock_slews {
      set_input_transition $data_slew $data_inputs
      set_input_transition $clock_slew $clock_inputs
      set grid_lib $grid_dir/${library}_d${data_slew}_c${clock_slew}.lib
      write_timing_model -library_name $library $grid_lib
      lappend grid_libs $grid_lib
      # Derate cost: slack without the derates less slack with them
      set handle [open $grid_lib.derate w]
      puts $handle "# port setup_rise setup_fall hold_rise hold_fall (ps)"
      dict for {port plain} [slew_model_slacks $data_inputs] {
        set row {}
        foreach without $plain with [dict get $derated($data_slew,$clock_slew) $port] {
          if {$without eq "-" || $with eq "-"} {
            lappend row -
          } else {
            lappend row [format %.3f [expr {$without - $with}]]
          }
        }
        puts $handle "$port $row"
      }
      close $handle
    }
  }
  puts [exec python3 flow/common/views_merge.py $out_lib \
    [join $::slew_model_data_slews ,] [join $::slew_model_clock_slews ,] {*}$grid_libs]
}
