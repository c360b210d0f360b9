# ----------------------------------------------------------------------
# timing_session.tcl
# Netlists, parasitics and constraints of one level
# ----------------------------------------------------------------------

source flow/common/platform.tcl
source flow/common/vt.tcl
# Threads are set on the command line (sta -threads 4)

set level         $::env(MEASURE_LEVEL)
set corner        $::env(MEASURE_CORNER)
set pchan_netlist $::env(MEASURE_PCHAN_NETLIST)
set pchan_spef    $::env(MEASURE_PCHAN_SPEF)
set pchan_copies  {u_pchan0 u_pchan1 u_pchan2 u_pchan3 u_pchan4 u_pchan5 u_pchan6 u_pchan7}

if {$level ni {partition tile}} {
  error "MEASURE_LEVEL is partition or tile, not $level"
}
if {$corner ni {SS FF}} {
  error "MEASURE_CORNER is SS or FF, not $corner"
}

if {$level eq "tile"} {
  set sdc          $::env(MEASURE_TILE_SDC)
  set tile_netlist $::env(MEASURE_TILE_NETLIST)
  set tile_spef    $::env(MEASURE_TILE_SPEF)
  set inputs [list $sdc $pchan_netlist $pchan_spef $tile_netlist $tile_spef]
} else {
  set sdc    $::env(MEASURE_PCHAN_SDC)
  set inputs [list $sdc $pchan_netlist $pchan_spef]
}
foreach file $inputs {
  if {![file exists $file] || [file size $file] == 0} {
    error "$file is missing or empty"
  }
}

# ----------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------

# The partition is read as its netlist and never as its timing view, so
# that every copy is timed flat with its own parasitics
suppress_msg 1212
foreach lib [corner_libs $corner $vt_list] {
  read_liberty $lib
}
if {$level eq "tile"} {
  # The log macro has a typical view only, used at both corners
  read_liberty $lib_dir/fakeregfile_64x64.lib
  read_verilog $tile_netlist
  read_verilog $pchan_netlist
  link_design hci_tile
} else {
  read_verilog $pchan_netlist
  link_design hci_pchan
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# Parasitics come before the constraints, because the core port budgets
# are placed at the mean register arrival when the SDC is read
if {$level eq "tile"} {
  read_spef $tile_spef
  foreach copy $pchan_copies {
    read_spef -path $copy $pchan_spef
  }
} else {
  read_spef $pchan_spef
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# A placed database without its clock tree is read with ideal clocks
# (MEASURE_CLOCKS=ideal). Every figure of the report then rests on them.
set clocks propagated
if {[info exists ::env(MEASURE_CLOCKS)] && $::env(MEASURE_CLOCKS) ne ""} {
  set clocks $::env(MEASURE_CLOCKS)
}
if {$clocks ni {propagated ideal}} {
  error "MEASURE_CLOCKS is propagated or ideal, not $clocks"
}
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
} else {
  read_sdc $sdc
}

# The tile's constraints see each partition as a block and so carry none
# of its own exceptions. Flat, the crossings between each copy's capture
# lanes and clk_core are timed as the partition's constraints time them
# (specification, section 11.5): one core period with no
# clock latency, and no hold relation behind the synchronizers. Each
# exception ends at the registers of its own copy. Paths that leave the
# copy, such as the scan links into the next partition, keep the tile's
# clock relation, as sign-off times them at the tile.
set copy_exceptions 0
if {$level eq "tile"} {
  set core_period [get_property [get_clocks clk_core] period]
  foreach copy $pchan_copies {
    regexp {(\d)$} $copy -> pc
    set core_pins {}
    foreach pin [all_registers -clock clk_core -data_pins] {
      if {[string match $copy/* [get_full_name $pin]]} {
        lappend core_pins $pin
      }
    }
    foreach lane {0 1 2 3} {
      set lane_clock [get_clocks -quiet pc${pc}_wdqs$lane]
      if {$lane_clock eq ""} {
        continue
      }
      set lane_pins {}
      foreach pin [all_registers -clock $lane_clock -data_pins] {
        if {[string match $copy/* [get_full_name $pin]]} {
          lappend lane_pins $pin
        }
      }
      if {![llength $core_pins] || ![llength $lane_pins]} {
        error "$copy: no registers on clk_core or on [get_name $lane_clock]"
      }
      set_max_delay $core_period -ignore_clock_latency -from $lane_clock -to $core_pins
      set_false_path -hold -from $lane_clock -to $core_pins
      set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to $lane_pins
      set_false_path -hold -from [get_clocks clk_core] -to $lane_pins
      incr copy_exceptions
    }
  }
}

# Drivers that no SPEF reached, for the report header. Clock tree dummy
# loads and unused ports are expected among them.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
set unannotated unknown
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated

# Arrivals, skew and insertion are read without the on-chip variation
# derates, which belong to the slack checks alone. The timing update
# comes before any pin property is read, which can crash otherwise.
proc derates_off {} {
  set_timing_derate -early 1.0
  set_timing_derate -late  1.0
  worst_slack -max
}

# Origin of a SPEF, from the note that its writer left beside it
proc spef_origin {spef} {
  set note [file rootname $spef].txt
  if {![file exists $note]} {
    return "$spef, origin not recorded"
  }
  set handle [open $note]
  set origin [string trim [read $handle]]
  close $handle
  return "$spef, $origin"
}

# Header lines naming every input of the session
proc inputs_header {handle} {
  global level pchan_netlist pchan_spef sdc
  global unannotated clocks
  puts $handle "Constraints $sdc, clocks $clocks"
  puts $handle "hci_pchan netlist $pchan_netlist"
  puts $handle "hci_pchan parasitics [spef_origin $pchan_spef]"
  if {$level eq "tile"} {
    global tile_netlist tile_spef
    puts $handle "hci_tile netlist $tile_netlist"
    puts $handle "hci_tile parasitics [spef_origin $tile_spef]"
    puts $handle "Every copy of hci_pchan is linked as a module and timed flat with its own SPEF"
    puts $handle "Lane and core crossing exceptions of the partition applied to $::copy_exceptions lane clocks, each within its copy"
  }
  puts $handle "Drivers without parasitics: $unannotated"
}

# Last line of every report, and the exit status of the session
proc finish {handle failures} {
  if {$failures} {
    puts $handle "\nRESULT FAIL ($failures failed)"
  } else {
    puts $handle "\nRESULT PASS"
  }
  close $handle
  exit [expr {$failures ? 1 : 0}]
}

# The partition's read launch registers and the rdqs enable register run
# on their own branch ahead of the core tree, for the read window at the
# pins. Flat timing leaves them out of the mean core arrival, and the
# core clock report shows them apart beside its figures over every
# register.
proc launch_branch_pin {name} {
  regsub {^u_pchan\d/} $name {} name
  foreach pattern {rd_lane*/CLK rd_valid_reg/CLK u_read_path.rdqs_enable_reg/CLK} {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
