# ----------------------------------------------------------------------
# place.tcl
# Tile placement, port buffers, repair and placed timing
# ----------------------------------------------------------------------

source flow/common/tile_platform.tcl
set_thread_count $thread_count

set sdc $::env(TILE_SDC)

suppress_message STA 1212
foreach lib [corner_libs SS $vt_list] {
  read_liberty $lib
}
read_liberty $log_ram_lib
read_liberty [pchan_lib SS]
read_db $build_dir/scan.odb

# ----------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------

# Synthesis leaves one tie cell for each constant. Each instance or port
# that a constant reaches gets a tie of its own, so that the 64 write-mask
# pins of a log macro share one tie beside that macro. This is done before
# the timer first sees the design, which then reads every tie output as
# a constant.
set block [ord::get_db_block]
set ties {}
foreach inst [$block getInsts] {
  if {[regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]} {
    lappend ties $inst
  }
}
set tie_count 0
foreach inst $ties {
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getMTerm]
      set net    [$iterm getNet]
    }
  }
  set loads [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend loads [[$iterm getInst] getName] $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    dict lappend loads [$bterm getName] $bterm
  }
  dict for {load terms} $loads {
    set tie      [odb::dbInst_create $block $master tie_$tie_count]
    set tie_net  [odb::dbNet_create $block tie_net_$tie_count]
    [$tie getITerm $output] connect $tie_net
    foreach term $terms {
      $term disconnect
      $term connect $tie_net
    }
    incr tie_count
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "Tie cells: $tie_count"

utl::teeStringBegin
read_sdc $sdc
set sdc_log [utl::teeStringEnd]

source $kit_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-M7 -clock $min_clock_layer-M7

# M8 and M9 carry the supply mesh only and have no resistance in the
# platform's settings, which stops any drop analysis. These are the
# extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------

# buffer_ports leaves out clocks and inputs under case analysis. Those
# get a buffer by insert_buffer, except the write strobes, which go
# straight to their partition pin.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

set inserted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net  [$bterm getNet]
  if {[regexp {^pc\d_wdqs\d$} $name] || $net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_buffer_$inserted
  incr inserted
}
puts "Port buffers inserted by name: $inserted"

# The read launch outputs (rd_* and rdqs) pay the derates on their port
# buffers in the read window at the tile pins. The fastest buffer, with
# the closest rising and falling delays, serves data and strobe alike.
# With BUFx4 (42.5 ps falling data, 35.8 ps rising strobe) the window
# read -5.2 ps at SS (run tile-route-5). Sign-off wants a buffer of the
# top's at every port, so the buffers stay.
set read_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set resized 0
foreach bterm [$block getBTerms] {
  if {![regexp {^pc\d_(rd_|rdqs)} [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set iterms [[$bterm getNet] getITerms]
  set buffer [[lindex $iterms 0] getInst]
  if {[llength $iterms] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "[$bterm getName] has no port buffer of its own"
  }
  $buffer swapMaster $read_buffer
  incr resized
}
puts "Read launch port buffers: $resized"

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------

# PC0's register bus stage stands by its pins under the notch
# (architecture: register bus). Left to global placement, its select
# register went to x = 830 um beside PC6, and the wire back to PC0 took
# six buffers and missed setup by 13.2 ps (run tile-route-5). The
# registers that drive PC0's register bus pins or take its outputs, with
# the inverters between, are held 2 um above the partition while the
# rest is placed around them. PC0's clock pin stands at the east end of
# those pins, and the held cells sat on its trunk feed there, whose
# routed branch came out 25 ps late (run tile-route-6). They are held
# 10 um west of their pins.
proc pin_neighbours {iterm} {
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return $found
  }
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if {$inst eq [$iterm getInst] || [[$inst getMaster] isBlock]} {
      continue
    }
    set name [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $name]} {
      lappend found $inst
    } elseif {[regexp {^(INV|BUF)} $name]} {
      lappend found $inst
      set far [expr {[$other isInputSignal] ? [$inst findITerm Y] : [$inst findITerm A]}]
      foreach deeper [[$far getNet] getITerms] {
        set deep [$deeper getInst]
        if {$deep ne $inst && [regexp {^(SDF|DFF)} [[$deep getMaster] getName]]} {
          lappend found $deep
        }
      }
    }
  }
  return $found
}

set um       [expr {double([$block getDbUnitsPerMicron])}]
set pc0      [$block findInst u_pchan0]
set anchor_y [expr {[[$pc0 getBBox] yMax] + round(2.0 * $um)}]
set anchored {}
foreach iterm [$pc0 getITerms] {
  if {![string match reg_* [[$iterm getMTerm] getName]]} {
    continue
  }
  set anchor_x [expr {[[$iterm getBBox] xMin] - round(10.0 * $um)}]
  foreach inst [pin_neighbours $iterm] {
    if {$inst ni $anchored} {
      $inst setLocation $anchor_x $anchor_y
      $inst setPlacementStatus FIRM
      lappend anchored $inst
    }
  }
}
if {![llength $anchored]} {
  error "no register found at PC0's register bus pins"
}
puts "Cells held by PC0's register bus pins: [llength $anchored]"

# The top's cells are few for its area, so the density target keeps
# them in clusters near their macros and pins instead of spreading them.
# Routability mode spreads the cells where the log buses crowd. The
# global route below still takes about ten extra passes to clear its
# overflow.
set place_density 0.60
global_placement -timing_driven -routability_driven -density $place_density

foreach inst $anchored {
  $inst setPlacementStatus PLACED
}


# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

estimate_parasitics -placement
repair_design

# ----------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------

detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose

# Port, tie and repair buffers join the supply nets
global_connect

write_db $build_dir/place.odb

# ----------------------------------------------------------------------
# Placed timing at SS
# ----------------------------------------------------------------------

estimate_parasitics -placement

set timing_report $report_dir/place_timing.txt
report_wns -digits 1 > $timing_report
report_tns -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_checks -path_delay max -group_path_count 10 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $timing_report

# Each endpoint's worst path, gathered by start and end register with
# bit and pseudo-channel numbers removed. Pins of partitions and macros
# keep their names.
proc register_group {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] >= 0 && ![regexp {^u_pchan\d+/|u_macro/} $name]} {
    regsub {/[^/]+$} $name {} name
  }
  regsub -all {\[\d+\]} $name {[*]} name
  regsub -all {^pc\d_} $name {pc*_} name
  regsub -all {^u_(pchan|log)\d+} $name {u_\1*} name
  return $name
}

proc interface {names} {
  foreach {pattern label} {
    {^u_log|/log_}         "log bus"
    {^u_reg_bus|/reg_}     "register bus"
    {^u_apb|^apb_}         "APB"
    {/rst_n$|_rst_n}       "reset"
    {^pc\*_tsv_|/tsv_}     "TSV ports"
    {^pc\*_|/(wr|rd)_|/alert|/throttle} "PHY ports"
  } {
    foreach name $names {
      if {[regexp $pattern $name]} {
        return $label
      }
    }
  }
  return "other"
}

proc add_slack {table_name key slack} {
  upvar $table_name table
  if {![dict exists $table $key]} {
    dict set table $key [list 0 1e30 0.0]
  }
  lassign [dict get $table $key] count worst total
  dict set table $key [list [incr count] [expr {min($worst, $slack)}] \
                            [expr {$total + min($slack, 0.0)}]]
}

proc add_worst {table_name key slack path_end} {
  upvar $table_name table
  if {![dict exists $table $key] || $slack < [lindex [dict get $table $key] 0]} {
    dict set table $key [list $slack [get_full_name [get_property $path_end startpoint]] \
                                     [get_full_name [get_property $path_end endpoint]]]
  }
}

proc write_slacks {handle title table} {
  puts $handle $title
  puts $handle [format "%-16s %10s %12s %12s" Interface Endpoints WNS TNS]
  dict for {label value} $table {
    lassign $value count worst total
    puts $handle [format "%-16s %10d %12.1f %12.1f" $label $count $worst $total]
  }
  puts $handle ""
}

# Paths wholly inside the tile, between its own registers, macros and ports
set groups {}
set own_paths {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 \
                    -endpoint_path_count 1 -slack_max 1e30] {
  set start [register_group [get_property $path_end startpoint]]
  set end   [register_group [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  set label [interface [list $start $end]]
  if {![regexp {^u_pchan} $start] && ![regexp {^u_pchan} $end]} {
    add_slack own_paths $label $slack
  }
  set key [list $label $start $end]
  if {[dict exists $groups $key]} {
    lassign [dict get $groups $key] count worst
    dict set groups $key [list [incr count] [expr {min($worst, $slack)}]]
  } else {
    dict set groups $key [list 1 $slack]
  }
}

# Paths to and from partition pins, judged against the partition's own
# port budgets (ps): the input delay that it leaves the tile, and the
# output delay that it expects of it. This keeps the figures apart from
# the clock latency inside the partition's timing model.
set pchan_budgets {
  input  {log_rd_data* 600  reg_sel 650  reg_wr 650  reg_addr* 650  reg_wdata* 650
          rst_n 650  tsv_rd_* 590  tsv_status_* 590  wr_lane* 430}
  output {log_wr_* 600  log_rd_en 600  log_rd_addr* 600  reg_rdata* 650  reg_ack 650
          tsv_wr_* 550  alert 400  throttle 400}
}
set core_period [get_property [get_clocks clk_core] period]
set setup_margin [expr {0.97 * $core_period}]

set budget_paths {}
set budget_worst {}
foreach {pattern budget} [dict get $pchan_budgets input] {
  foreach path_end [find_timing_paths -path_delay max -to [get_pins u_pchan*/$pattern] \
                      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30] {
    set arrival [get_property [lindex [get_property $path_end points] end] arrival]
    add_slack budget_paths [interface [list /$pattern]] [expr {$budget - $arrival}]
    add_worst budget_worst [interface [list /$pattern]] [expr {$budget - $arrival}] $path_end
  }
}
foreach {pattern budget} [dict get $pchan_budgets output] {
  foreach path_end [find_timing_paths -path_delay max -through [get_pins u_pchan*/$pattern] \
                      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30] {
    foreach point [get_property $path_end points] {
      if {[regexp {^u_pchan\d+/} [get_full_name [get_property $point pin]]]} {
        set arrival [get_property $point arrival]
      }
    }
    set slack [expr {[get_property $path_end slack] + $arrival - ($setup_margin - $budget)}]
    add_slack budget_paths [interface [list /$pattern]] $slack
    add_worst budget_worst [interface [list /$pattern]] $slack $path_end
  }
}

set handle [open $report_dir/place_interfaces.txt w]
write_slacks $handle "Tile paths at SS, placed, between the tile's own registers, macros and ports (ps)" $own_paths
write_slacks $handle "Tile paths at SS, placed, to and from partition pins against the partition's port budgets (ps)" $budget_paths
puts $handle "Worst of each against the budgets"
dict for {label worst} $budget_worst {
  lassign $worst slack start end
  puts $handle [format "%-16s %8.1f  %s -> %s" $label $slack $start $end]
}
puts $handle ""
puts $handle "Whole paths, through the partitions' SS views (ps)"
close $handle
report_wns -digits 1 >> $report_dir/place_interfaces.txt
report_tns -digits 1 >> $report_dir/place_interfaces.txt

set rows {}
dict for {key value} $groups {
  lappend rows [concat $key $value]
}
set handle [open $report_dir/place_path_groups.txt w]
puts $handle [format "%-14s %-40s %-40s %9s %10s" Interface Startpoint Endpoint Endpoints "Worst (ps)"]
foreach row [lsort -real -index 4 $rows] {
  lassign $row label start end count worst
  puts $handle [format "%-14s %-40s %-40s %9d %10.1f" $label $start $end $count $worst]
}
close $handle

report_design_area

# Cells by threshold flavour and kind, against the SLVT limit. Taps
# and endcaps are counted apart from the tile's own cells.
set flavours {L 0 R 0 SL 0}
set kinds {}
set own 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(\w+?)x?[\dp]*(f|DC)?_ASAP7_75t_(L|R|SL)$} $master -> family - flavour]} {
    continue
  }
  if {$family eq "TAPCELL"} {
    dict incr kinds "Taps and endcaps"
    continue
  }
  dict incr flavours $flavour
  incr own
  switch -regexp -- $master {
    {^SDF}    { dict incr kinds "Scan flops" }
    {^ICG}    { dict incr kinds "Clock gates" }
    {^TIE}    { dict incr kinds "Ties" }
    {^(BUF|HB)} { dict incr kinds "Buffers" }
    {^INV}    { dict incr kinds "Inverters" }
    default   { dict incr kinds "Logic" }
  }
}
set ports 0
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr ports
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 &&
      [string match BUF* [[[[lindex [$net getITerms] 0] getInst] getMaster] getName]]} {
    incr port_buffers
  }
}
set handle [open $report_dir/place_cells.txt w]
puts $handle [format "%-22s %8s %8s" Group Cells Share]
foreach {label flavour} {LVT L RVT R SLVT SL} {
  set count [dict get $flavours $flavour]
  puts $handle [format "%-22s %8d %7.1f%%" $label $count [expr {100.0 * $count / $own}]]
}
dict for {kind count} $kinds {
  puts $handle [format "%-22s %8d" $kind $count]
}
puts $handle [format "%-22s %8d" "Own cells" $own]
puts $handle [format "%-22s %8d" "Ports with a buffer" $port_buffers]
puts $handle [format "%-22s %8d" "Signal ports" $ports]
close $handle

# ----------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------

# A global route of the placed tile measures overflow at the macro
# channels' mouths. It is not kept.
set_global_routing_layer_adjustment $min_signal_layer-M7 0.25
utl::teeStringBegin
global_route -allow_congestion -verbose \
  -congestion_report_file $report_dir/place_congestion.rpt
set route_log [utl::teeStringEnd]
set handle [open $report_dir/place_route.txt w]
puts $handle $route_log
close $handle

# ----------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------

# Supply straps would hide the cells, so the picture leaves them out
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $report_dir/place.png

# ----------------------------------------------------------------------
# Gate
# ----------------------------------------------------------------------

set macro_orients {R0 MY}
set check_report  $report_dir/place_checks.txt
source flow/common/place_checks.tcl
