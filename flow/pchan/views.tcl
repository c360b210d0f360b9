# ----------------------------------------------------------------------
# views.tcl
# Abstract LEF and timing model of one corner
# ----------------------------------------------------------------------

source flow/common/platform.tcl
source flow/common/vt.tcl
source flow/common/extract.tcl
set_thread_count 4

set out_dir   $::env(PCHAN_BUILD)
set views_dir $out_dir/views
set corner    $::env(PCHAN_CORNER)
file mkdir $views_dir

# One corner a session: with several loaded, every model would get the
# slow corner's clock-to-output.
suppress_message STA 1212
foreach lib [corner_libs $corner $vt_list] {
  read_liberty $lib
}
read_db $::env(PCHAN_VIEWS_INPUT)

# write_timing_model counts a port's driving cell into every arc, which
# the top would then count again. The SDC is read with set_driving_cell
# turned into a no-op for this session alone.
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell {args} {}

# Without the forwarded strobe, rdqs and the read launch ports get plain
# arcs from clk_core, which the top forwards again. As a generated clock
# rdqs would be a clock pin of its own with no arc from clk_core.
set ::writing_views 1
read_sdc $::env(PCHAN_SDC)

# A routed partition is extracted and its clocks propagated, so that the
# arcs carry the built tree's latency
source $kit_dir/setRC.tcl
set clock_net [[[ord::get_db_block] findBTerm clk_core] getNet]
if {[$clock_net getWire] ne "NULL"} {
  set_propagated_clock [all_clocks]
  extract_for_timing $views_dir/hci_pchan_$corner.spef
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------
# Timing model indexed by input slew
# ----------------------------------------------------------------------

# The first cell behind each input gains about a third of its input slew
# in delay (24 to 29 ps from an ideal slew to 80 ps, at SS and FF alike),
# and the tile drives the data inputs at 7 to 310 ps and the clock pins
# at 8 to 29 ps (run release-1). A model at one slew is wrong at every
# other, so one is written for each pair of data and clock input slew,
# and views_merge.py indexes every table of the view by them. Beyond the
# last point the timer extrapolates.
set data_slews  {0 20 40 80 160 320}
set clock_slews {0 40}
set data_inputs [all_inputs -no_clocks]
set clock_inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact $data_inputs $port] < 0} {
    lappend clock_inputs $port
  }
}
if {![llength $clock_inputs]} {
  error "views: no clock input found"
}
set grid_dir $views_dir/slew_grid
file mkdir $grid_dir

# write_timing_model leaves out the derates, while the tile's timer
# derates the view's arcs but not its setup and hold constraints. The
# partition's own paths behind an input thus missed 5% of their data and
# clock delays at the tile: setup on tsv_status_seq[3] read 19.4 ps
# better through the view than in the partition's own session at SS
# (data 175 ps, clock 213 ps). Each grid point records, for every data
# input, the worst setup and hold slack through it with the constraints'
# derates and without them, and views_merge.py adds the difference to
# the view's constraints.
set slack_properties {slack_max_rise slack_max_fall slack_min_rise slack_min_fall}
proc set_grid_slews {data_slew clock_slew} {
  set_input_transition $data_slew $::data_inputs
  set_input_transition $clock_slew $::clock_inputs
}
proc input_slacks {} {
  set slacks {}
  foreach port $::data_inputs {
    set row {}
    foreach property $::slack_properties {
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

foreach data_slew $data_slews {
  foreach clock_slew $clock_slews {
    set_grid_slews $data_slew $clock_slew
    set derated($data_slew,$clock_slew) [input_slacks]
  }
}
unset_timing_derate

set grid_libs {}
foreach data_slew $data_slews {
  foreach clock_slew $clock_slews {
    set_grid_slews $data_slew $clock_slew
    set grid_lib $grid_dir/hci_pchan_${corner}_d${data_slew}_c${clock_slew}.lib
    write_timing_model -library_name hci_pchan_$corner $grid_lib
    lappend grid_libs $grid_lib
    # Derate cost: slack without the derates less slack with them, for
    # setup and hold of a rising and a falling input
    set handle [open $grid_lib.derate w]
    puts $handle "# port setup_rise setup_fall hold_rise hold_fall (ps)"
    dict for {port plain} [input_slacks] {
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
puts [exec python3 flow/pchan/views_merge.py $views_dir/hci_pchan_$corner.lib \
  [join $data_slews ,] [join $clock_slews ,] {*}$grid_libs]

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/hci_pchan.lef
}
