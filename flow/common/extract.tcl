# ----------------------------------------------------------------------
# extract.tcl
# Extraction read back into the timer
# ----------------------------------------------------------------------

# extract_parasitics fills the database alone, so the timer reads the
# result back as SPEF. Without that every wire delay stays at zero.
proc extract_for_timing {spef} {
  global kit_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}
