# ----------------------------------------------------------------------
# tsv_input_probe.tcl
# Setup, hold and slew at the partitions' TSV input pins of the routed
# tile, one corner a session, with the functional constraints
# ----------------------------------------------------------------------
#
# Run from the checkout after make tile-final, for example:
#   env TILE_PCHAN_VIEWS=build/hci_pchan/views TILE_SDC=constraints/hci_tile_func.sdc \
#     TILE_CORNER=SS openroad -exit -no_splash -threads 2 scripts/tsv_input_probe.tcl
# It reads the final database and the extracted parasitics that the
# final report wrote, and prints the ten worst pins of each check and
# the counts below 0, 5, 10 and 20 ps.

source flow/common/tile_platform.tcl
set_thread_count 2
set corner $::env(TILE_CORNER)
suppress_message STA 1212
foreach lib [corner_libs $corner $vt_list] { read_liberty $lib }
read_liberty $log_ram_lib
read_liberty [pchan_lib $corner]
read_db $build_dir/final.odb
read_spef $report_dir/final_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set pins [get_pins -quiet {u_pchan*/tsv_rd_* u_pchan*/tsv_status_*}]
if {![llength $pins]} {
  error "no TSV input pin found"
}
puts "TSV pins: [llength $pins]"
set rows {}
foreach pin $pins {
  set s [get_property $pin slack_max]
  set h [get_property $pin slack_min]
  set sl [get_property $pin slew_max]
  lappend rows [list [get_full_name $pin] $s $h $sl]
}
foreach {idx label} {1 setup 2 hold} {
  set sorted [lsort -real -index $idx $rows]
  puts "== worst $label"
  foreach r [lrange $sorted 0 9] { puts [format "%-40s setup %7.1f hold %7.1f slew %6.1f" {*}$r] }
  foreach lim {0 5 10 20} {
    set n 0
    foreach r $rows { if {[lindex $r $idx] < $lim} { incr n } }
    puts "$label below $lim: $n"
  }
}
set sl {}
foreach r $rows { lappend sl [lindex $r 3] }
set sl [lsort -real $sl]
puts "slew min [lindex $sl 0] median [lindex $sl [expr {[llength $sl]/2}]] max [lindex $sl end]"
