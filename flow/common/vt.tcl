# ----------------------------------------------------------------------
# vt.tcl
# Threshold flavours used by synthesis and repair
# ----------------------------------------------------------------------

# The first flavour gives the flops, ties and clock buffers.
set vt_list      {LVT RVT SLVT}
set vt_primary   [lindex $vt_list 0]

# SLVT share of all cells, taps and ties included
set slvt_max_pct 28.0
