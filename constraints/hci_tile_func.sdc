# ----------------------------------------------------------------------
# hci_tile_func.sdc
# Tile constraints in functional mode
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

set core_period 888.9
set apb_period  10000.0

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name pclk     -period $apb_period  [get_ports pclk]

foreach pc {0 1 2 3 4 5 6 7} {
  foreach lane {0 1 2 3} {
    create_clock -name pc${pc}_wdqs$lane -period $core_period [get_ports pc${pc}_wdqs$lane]
  }
}

# Forwarded read strobes, clk_core through each partition's rdqs gate
# and a top buffer
foreach pc {0 1 2 3 4 5 6 7} {
  create_generated_clock -name pc${pc}_rdqs -source [get_ports clk_core] -divide_by 1 [get_ports pc${pc}_rdqs]
}

# The partition's timing view gives rdqs a falling_edge arc from its
# clock pin as well as the rising_edge one. The rdqs gate is an AND of
# the clock with a latched enable, so rdqs rises only on a rising clock
# edge; without this the strobe's latency is taken from the falling-edge
# arc (-422 ps at SS) and the read window is judged one half period off.
set_sense -type clock -positive [get_pins u_pchan*/rdqs]

set core_clocks [get_clocks {clk_core pc*_wdqs* pc*_rdqs}]
set_clock_uncertainty -setup 26.7  $core_clocks
set_clock_uncertainty -setup 300.0 [get_clocks pclk]
set_clock_uncertainty -hold  8.0   [all_clocks]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Functional clocks through every clock mux, no scan shift
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester parks test_clk low outside test mode
set_case_analysis 0 [get_ports test_clk]

source [file join [file dirname [info script]] common.sdc]

# The log macros have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# ----------------------------------------------------------------------
# Write capture (pc<N>_wdqs<L>)
# ----------------------------------------------------------------------

foreach pc {0 1 2 3 4 5 6 7} {
  foreach lane {0 1 2 3} {
    set capture [get_ports pc${pc}_wr_lane${lane}_*]
    set_input_delay -clock pc${pc}_wdqs$lane -max 380 $capture
    set_input_delay -clock pc${pc}_wdqs$lane -min 60  $capture
  }
}

# ----------------------------------------------------------------------
# Read launch (pc<N>_rdqs)
# ----------------------------------------------------------------------

set launch {}
foreach pc {0 1 2 3 4 5 6 7} {
  set ports [get_ports pc${pc}_rd_*]
  set_output_delay -clock pc${pc}_rdqs -max -45 $ports
  set_output_delay -clock pc${pc}_rdqs -min  45 $ports
  set launch [concat $launch $ports]
}

# Data and rdqs leave on the same clk_core edge. Both checks move to
# that edge of rdqs, which bounds the data to 45 ps either side of it.
# This only tightens the default pair (setup one period earlier, hold
# unchanged), so no path is relaxed.
set_multicycle_path  0 -setup -to $launch
set_multicycle_path -1 -hold  -to $launch

# ----------------------------------------------------------------------
# Core clock ports (clk_core)
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# TSV side
set tsv_in  [get_ports {pc*_tsv_rd_* pc*_tsv_status_*}]
set tsv_out [get_ports pc*_tsv_wr_*]
set_input_delay  {*}$core -max 440 $tsv_in
set_input_delay  {*}$core -min 0   $tsv_in
set_output_delay {*}$core -max 400 $tsv_out
set_output_delay {*}$core -min 0   $tsv_out

# Alert and throttle
set host_out [get_ports {pc*_alert pc*_throttle}]
set_output_delay {*}$core -max 350 $host_out
set_output_delay {*}$core -min 0   $host_out

# Scan ports carry no data while scan_en is low
set scan_in  [get_ports scan_in*]
set scan_out [get_ports scan_out*]
set_input_delay  {*}$core -max 400 $scan_in
set_input_delay  {*}$core -min 0   $scan_in
set_output_delay {*}$core -max 400 $scan_out
set_output_delay {*}$core -min 0   $scan_out

# scan_en is held at 0 in this mode, so every scan flop of both levels
# loads D and no value from a scan input is ever captured. Setup from
# the scan inputs into clk_core registers is not timed, and their hold
# check stays.
set_false_path -setup -from $scan_in -to [get_clocks clk_core]

# ----------------------------------------------------------------------
# APB (pclk)
# ----------------------------------------------------------------------

set apb [at_mean_arrival pclk]

set apb_in  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay  {*}$apb -max 4000 $apb_in
set_input_delay  {*}$apb -min 0    $apb_in
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0    $apb_out

# ----------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------

# rst_n and presetn are asynchronous and feed only their two-flop
# synchronizers. The input delay names a clock so that the port is not
# left unclocked. The bound replaces its setup check.
set_input_delay 0 -clock clk_core [get_ports rst_n]
set_input_delay 0 -clock pclk     [get_ports presetn]

# rst_n into its clk_core synchronizer
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to clk_core
set_false_path -hold -from [get_ports rst_n]
# presetn into its pclk synchronizer
set_max_delay $core_period -ignore_clock_latency -from [get_ports presetn]
# presetn has no hold relation to pclk
set_false_path -hold -from [get_ports presetn]

# ----------------------------------------------------------------------
# APB and core crossing
# ----------------------------------------------------------------------

# The request and acknowledge pass two-flop synchronizers, and the
# address, write data and read data stay stable while the request is
# high. The core reset state reaches pclk through a synchronizer. One
# core period keeps the held words ahead of the synchronized request.

# pclk to clk_core: request, held address and write data
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
# pclk to clk_core: synchronized, so no hold relation
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
# clk_core to pclk: acknowledge, held read data, core reset state
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
# clk_core to pclk: synchronized, so no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
