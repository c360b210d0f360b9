# ----------------------------------------------------------------------
# hci_tile_shift.sdc
# Tile constraints in scan mode on test_clk
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

set test_period 5000.0

create_clock -name test_clk -period $test_period [get_ports test_clk]

# The rdqs ports forward test_clk through each partition's clock gate
foreach pc {0 1 2 3 4 5 6 7} {
  create_generated_clock -name pc${pc}_rdqs -source [get_ports test_clk] -divide_by 1 [get_ports pc${pc}_rdqs]
}

# The partition's timing view gives rdqs a falling_edge arc from its
# clock pin as well as the rising_edge one. The rdqs gate is an AND of
# the clock with a latched enable, so rdqs rises only on a rising clock
# edge; without this the strobe's latency is taken from the falling-edge
# arc (-422 ps at SS) and the read window is judged one half period off.
set_sense -type clock -positive [get_pins u_pchan*/rdqs]

set_clock_uncertainty -setup 150.0 [all_clocks]
set_clock_uncertainty -hold  8.0   [all_clocks]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Every clock mux of both levels passes test_clk. scan_en is left free
# on purpose, so that the capture cycle (test_mode 1, scan_en 0) is
# timed as well as the shift, and the functional paths between the
# lane, core and APB domains get their setup and hold checks on
# test_clk.
set_case_analysis 1 [get_ports test_mode]

# The muxes block the functional clocks in this mode
set_case_analysis 0 [get_ports {clk_core pclk pc*_wdqs*}]

source [file join [file dirname [info script]] common.sdc]

# The log macros have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# ----------------------------------------------------------------------
# Ports (test_clk)
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set test [at_mean_arrival test_clk]

set inputs [get_ports {rst_n presetn scan_en scan_in* pc*_wr_lane*_* pc*_tsv_rd_* pc*_tsv_status_* apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set_input_delay {*}$test -max 2000 $inputs
set_input_delay {*}$test -min 0    $inputs

set outputs [get_ports {scan_out* pc*_rd_lane*_* pc?_rd_valid pc*_alert pc*_throttle pc*_tsv_wr_* apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$test -max 2000 $outputs
set_output_delay {*}$test -min 0    $outputs
