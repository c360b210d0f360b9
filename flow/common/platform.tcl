# ----------------------------------------------------------------------
# platform.tcl
# ASAP7 kit paths, rows, taps and libraries
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------

set kit_dir      $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $kit_dir/lib/NLDM
set tech_lef     $kit_dir/lef/asap7_tech_1x_201209.lef
set site_name    asap7sc7p5t
set site_width   0.054
set row_height   0.270
set tap_master   TAPCELL_ASAP7_75t_R
set tap_distance 25
set tie_high     {TIEHIx1_ASAP7_75t_R H}
set tie_low      {TIELOx1_ASAP7_75t_R L}

# ----------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------

set vt_suffix {LVT L RVT R SLVT SL}

proc cell_lefs {vts} {
  global kit_dir vt_suffix
  set lefs {}
  foreach vt $vts {
    lappend lefs $kit_dir/lef/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
  }
  return $lefs
}

# Liberty of one corner (SS, TT or FF) for every flavour in vts
proc corner_libs {corner vts} {
  global lib_dir
  set libs {}
  foreach vt $vts {
    lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}

# ----------------------------------------------------------------------
# Cells kept out of mapping and repair
# ----------------------------------------------------------------------

# The sub-unit drives have pins that are hard to reach. DFFHQx4 has no scan
# twin, and the scan stage alone places SDFH cells.
set dont_use_cells {
  *x1p*_ASAP7*  *xp*_ASAP7*
  SDF*          ICG*
  DFFHQx4*      DFFLQ*
  DFFASRHQN*    DHL*          DLL*
}

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

set min_signal_layer M2
set min_clock_layer  M4
