# ----------------------------------------------------------------------
# floorplan.tcl
# Partition outline, rows, taps and pins
# ----------------------------------------------------------------------

source flow/common/platform.tcl
source flow/common/vt.tcl
set_thread_count 4

set out_dir $::env(PCHAN_BUILD)
set rpt_dir $out_dir/reports

# The kit's Liberty has timing groups on output ports
suppress_message STA 1212

read_lef $tech_lef
foreach lef [cell_lefs $vt_list] {
  read_lef $lef
}
foreach lib [corner_libs SS $vt_list] {
  read_liberty $lib
}
read_verilog $out_dir/synth.v
link_design hci_pchan

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# Cell area with every flop counted as its scan twin
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    incr flop_count
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}

set utilization 0.58
set aspect      3.0
set core_margin [expr {4 * $row_height}]

# A frozen outline (core width and height in um) overrides the estimate
if {[info exists ::env(PCHAN_CORE_SIZE)] && $::env(PCHAN_CORE_SIZE) ne ""} {
  lassign $::env(PCHAN_CORE_SIZE) frozen_width frozen_height
  set row_count  [expr {int(round($frozen_height / $row_height))}]
  set site_count [expr {int(round($frozen_width / $site_width))}]
} else {
  set core_target [expr {$cell_area / $utilization}]
  set row_count   [expr {int(ceil(sqrt($core_target / $aspect) / $row_height))}]
  set site_count  [expr {int(ceil($core_target / ($row_count * $row_height) / $site_width))}]
}
set core_height [expr {$row_count * $row_height}]
set core_width  [expr {$site_count * $site_width}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

initialize_floorplan \
  -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

source $kit_dir/openRoad/make_tracks.tcl

set handle [open $rpt_dir/floorplan.txt w]
puts $handle [format "%-32s %12s" Item Value]
puts $handle [format "%-32s %12.3f" "Cell area with scan (um2)"  $cell_area]
puts $handle [format "%-32s %12d"   "Flops counted as SDFH"      $flop_count]
puts $handle [format "%-32s %12.3f" "Die width (um)"             $die_width]
puts $handle [format "%-32s %12.3f" "Die height (um)"            $die_height]
puts $handle [format "%-32s %12.3f" "Core width (um)"            $core_width]
puts $handle [format "%-32s %12.3f" "Core height (um)"           $core_height]
puts $handle [format "%-32s %12d"   "Rows"                       $row_count]
puts $handle [format "%-32s %12d"   "Sites per row"              $site_count]
puts $handle [format "%-32s %12.2f" "Starting utilization (%)" \
                [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
close $handle

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Ports of one bus or pattern, lowest bit first
proc ports_of {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  if {![llength $names]} {
    error "no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

# Spread the pins evenly between first and last (um) along the south or
# north edge, each on an M5 track of its own
proc place_edge_pins {names edge first last} {
  global die_height
  set pitch  0.048
  set offset 0.012
  set depth  0.192
  set step   [expr {($last - $first) / [llength $names]}]
  if {$step < $pitch} {
    error "[llength $names] pins do not fit $first to $last um of the $edge edge"
  }
  set y [expr {$edge eq "south" ? $depth / 2 : $die_height - $depth / 2}]
  set index 0
  foreach name $names {
    set track [expr {round(($first + ($index + 0.5) * $step - $offset) / $pitch)}]
    set x [expr {$offset + $track * $pitch}]
    place_pin -pin_name $name -layer M5 -location [list $x $y] \
      -pin_size [list 0.024 $depth] -force_to_die_boundary
    incr index
  }
}

set pin_first $core_margin
set pin_last  [expr {$die_width - $core_margin}]

# South edge, lane 0 west. The read strobe and its valid stand at the
# middle, where the launch flops' skew group is rooted.
set south {}
foreach lane {0 1} {
  lappend south {*}[ports_of wr_lane${lane}_dq*] {*}[ports_of wr_lane${lane}_crc*]
  lappend south {*}[ports_of wr_lane${lane}_valid] {*}[ports_of wdqs$lane]
  lappend south {*}[ports_of rd_lane${lane}_dq*] {*}[ports_of rd_lane${lane}_crc*]
}
lappend south alert rd_valid rdqs throttle
foreach lane {2 3} {
  lappend south {*}[ports_of wr_lane${lane}_dq*] {*}[ports_of wr_lane${lane}_crc*]
  lappend south {*}[ports_of wr_lane${lane}_valid] {*}[ports_of wdqs$lane]
  lappend south {*}[ports_of rd_lane${lane}_dq*] {*}[ports_of rd_lane${lane}_crc*]
}
place_edge_pins $south south $pin_first $pin_last

# North edge, west of the split: TSV lanes, the shared TSV and status
# pins, then register bus, clock, reset and test. East of it: the log
# buses, control first, then data by byte lane. The split at 65% of the
# width keeps PC1's log pins east of the tile's notch at this outline.
set north_split [expr {0.65 * $die_width}]

set north_west {}
foreach lane {0 1 2 3} {
  lappend north_west {*}[ports_of tsv_wr_lane$lane*] {*}[ports_of tsv_rd_lane$lane*]
}
lappend north_west {*}[ports_of tsv_wr_valid] {*}[ports_of tsv_wr_seq*]
lappend north_west {*}[ports_of tsv_rd_valid] {*}[ports_of tsv_status_*]
lappend north_west {*}[ports_of reg_*]
lappend north_west clk_core test_clk rst_n test_mode scan_en
lappend north_west {*}[ports_of scan_in*] {*}[ports_of scan_out*]
place_edge_pins $north_west north $pin_first $north_split

set north_east [list log_wr_en {*}[ports_of log_wr_addr*] log_rd_en {*}[ports_of log_rd_addr*]]
foreach lane {0 1 2 3} {
  foreach bus {log_wr_data log_rd_data} {
    set bits [ports_of $bus*]
    lappend north_east {*}[lrange $bits [expr {64 * $lane}] [expr {64 * $lane + 63}]]
  }
}
place_edge_pins $north_east north $north_split $pin_last

set placed [concat $south $north_west $north_east]
set ports  [llength [get_ports *]]
if {[llength $placed] != $ports || [llength [lsort -unique $placed]] != $ports} {
  error "[llength $placed] pins placed for $ports ports"
}

write_db $out_dir/floorplan.odb
