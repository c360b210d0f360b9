# ----------------------------------------------------------------------
# hci_pchan_func.sdc
# Partition constraints in functional mode
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

set core_period 888.9

create_clock -name clk_core -period $core_period [get_ports clk_core]

foreach lane {0 1 2 3} {
  create_clock -name wdqs$lane -period $core_period [get_ports wdqs$lane]
}

set_clock_uncertainty -setup 26.7 [all_clocks]
set_clock_uncertainty -hold  8.0  [all_clocks]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Functional clocks through every clock mux, no scan shift
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester parks test_clk low outside test mode
set_case_analysis 0 [get_ports test_clk]

source [file join [file dirname [info script]] common.sdc]

# ----------------------------------------------------------------------
# Write capture (wdqs0 to wdqs3)
# ----------------------------------------------------------------------

# Counted from the wdqs edge at the pin. The top's data buffers take
# 50 ps of the tile's 380 ps, and wdqs reaches the pin unbuffered.
foreach lane {0 1 2 3} {
  set capture [get_ports wr_lane${lane}_*]
  set_input_delay -clock wdqs$lane -max 430 $capture
  set_input_delay -clock wdqs$lane -min 60  $capture
}

# ----------------------------------------------------------------------
# Read launch (rdqs)
# ----------------------------------------------------------------------

# The partition's timing views are written without the forwarded strobe
# (writing_views), so that rdqs and the launch ports are plain outputs of
# clk_core there. The read window is judged at this level.
if {![info exists ::writing_views]} {
  # Forwarded read strobe, clk_core through the rdqs clock gate
  create_generated_clock -name rdqs -source [get_ports clk_core] -divide_by 1 [get_ports rdqs]
  set_clock_uncertainty -setup 26.7 [get_clocks rdqs]
  set_clock_uncertainty -hold  8.0  [get_clocks rdqs]

  set launch [get_ports rd_*]
  set_output_delay -clock rdqs -max -45 $launch
  set_output_delay -clock rdqs -min  45 $launch

  # Data and rdqs leave on the same clk_core edge. Both checks move to
  # that edge of rdqs, which bounds the data to 45 ps either side of it.
  # This only tightens the default pair (setup one period earlier, hold
  # unchanged), so no path is relaxed.
  set_multicycle_path  0 -setup -to $launch
  set_multicycle_path -1 -hold  -to $launch
} else {
  # Plain outputs of clk_core in the views, bounded by the same window
  set launch [get_ports {rd_* rdqs}]
  set_output_delay -clock clk_core -max 0 $launch
  set_output_delay -clock clk_core -min 0 $launch
}

# ----------------------------------------------------------------------
# Core clock ports (clk_core)
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# TSV side
set tsv_in  [get_ports {tsv_rd_* tsv_status_*}]
set tsv_out [get_ports tsv_wr_*]
set_input_delay  {*}$core -max 590 $tsv_in
set_input_delay  {*}$core -min 0   $tsv_in
set_output_delay {*}$core -max 550 $tsv_out
set_output_delay {*}$core -min 0   $tsv_out

# Alert and throttle
set host_out [get_ports {alert throttle}]
set_output_delay {*}$core -max 400 $host_out
set_output_delay {*}$core -min 0   $host_out

# Log buses, one register-to-register cycle across the top. The read
# data come from the tile's log registers, at least 11.7 ps after the
# mean arrival at FF (run tile-route-3), so 10 ps is stated and the
# tile's flat timing checks it.
set log_in  [get_ports log_rd_data*]
set log_out [get_ports {log_wr_* log_rd_en log_rd_addr*}]
set_input_delay  {*}$core -max 600 $log_in
set_input_delay  {*}$core -min 10  $log_in
set_output_delay {*}$core -max 600 $log_out
set_output_delay {*}$core -min 0   $log_out

# Register bus and the synchronized core reset. The bus inputs come from
# the tile's pipeline registers, at least 28.4 ps after the mean arrival
# at FF (run tile-route-3), so 25 ps is stated and the tile's flat timing
# checks it. With 0 ps the hold buffers took the SS setup budget.
set bus_in  [get_ports {reg_sel reg_wr reg_addr* reg_wdata*}]
set bus_out [get_ports {reg_rdata* reg_ack}]
set_input_delay  {*}$core -max 650 $bus_in
set_input_delay  {*}$core -min 25  $bus_in
set_input_delay  {*}$core -max 650 [get_ports rst_n]
set_input_delay  {*}$core -min 0   [get_ports rst_n]
set_output_delay {*}$core -max 650 $bus_out
set_output_delay {*}$core -min 0   $bus_out

# Scan ports carry no data while scan_en is low
set scan_in  [get_ports scan_in*]
set scan_out [get_ports scan_out*]
set_input_delay  {*}$core -max 500 $scan_in
set_input_delay  {*}$core -min 0   $scan_in
set_output_delay {*}$core -max 500 $scan_out
set_output_delay {*}$core -min 0   $scan_out

# ----------------------------------------------------------------------
# Lane and core crossings
# ----------------------------------------------------------------------

# A capture FIFO word is read only after its write pointer has passed a
# two-flop synchronizer, and the lane open and armed levels cross
# through two-flop synchronizers too. One core period keeps each word
# ahead of its pointer and the pointer bits within one sample of each
# other.
foreach lane {0 1 2 3} {
  # Lane to core: FIFO words, write pointer, lane armed
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks wdqs$lane] -to [get_clocks clk_core]
  # Lane to core: synchronized, so no hold relation
  set_false_path -hold -from [get_clocks wdqs$lane] -to [get_clocks clk_core]
  # Core to lane: lane open level, which also holds the lane in reset
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks wdqs$lane]
  # Core to lane: synchronized, so no hold relation
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks wdqs$lane]
}
