# ----------------------------------------------------------------------
# parasitics.tcl
# SPEF of one level for the flat timing sessions
# ----------------------------------------------------------------------

source flow/common/platform.tcl
source flow/common/vt.tcl
set_thread_count 4

set level $::env(MEASURE_LEVEL)
if {$level eq "tile"} {
  set database $::env(MEASURE_TILE_DB)
  set spef     $::env(MEASURE_TILE_SPEF)
} else {
  set database $::env(MEASURE_PCHAN_DB)
  set spef     $::env(MEASURE_PCHAN_SPEF)
}

if {![file exists $database]} {
  error "$database does not exist"
}

suppress_message STA 1212
foreach lib [corner_libs SS $vt_list] {
  read_liberty $lib
}
if {$level eq "tile"} {
  source flow/common/tile_platform.tcl
  read_liberty $log_ram_lib
  read_liberty [pchan_lib SS]
}
read_db $database

# ----------------------------------------------------------------------
# Extraction or estimate
# ----------------------------------------------------------------------

# A database without signal wires (placed only) gets the placement
# estimate. The note beside the SPEF says which, for the reports.
set block  [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

source $kit_dir/setRC.tcl
set note [file rootname $spef].txt
file mkdir [file dirname $spef]
file delete $spef $note
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $spef
  set source extracted
} else {
  estimate_parasitics -placement -spef_file $spef
  set source "estimated from placement"
}

if {![file exists $spef] || [file size $spef] == 0} {
  error "no SPEF written for $database"
}

set handle [open $note w]
puts $handle "$source from $database"
close $handle
puts "$level: parasitics $source from $database"
