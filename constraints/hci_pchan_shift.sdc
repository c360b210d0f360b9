# ----------------------------------------------------------------------
# hci_pchan_shift.sdc
# Partition constraints in scan mode on test_clk
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

set test_period 5000.0

create_clock -name test_clk -period $test_period [get_ports test_clk]

# rdqs forwards test_clk through its clock gate
create_generated_clock -name rdqs -source [get_ports test_clk] -divide_by 1 [get_ports rdqs]

set_clock_uncertainty -setup 150.0 [all_clocks]
set_clock_uncertainty -hold  8.0   [all_clocks]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Every clock mux passes test_clk. scan_en is left free on purpose, so
# that the capture cycle (test_mode 1, scan_en 0) is timed as well as
# the shift, and the functional paths between the lane and core domains
# get their setup and hold checks on test_clk.
set_case_analysis 1 [get_ports test_mode]

# The muxes block the functional clocks in this mode
set_case_analysis 0 [get_ports {clk_core wdqs0 wdqs1 wdqs2 wdqs3}]

source [file join [file dirname [info script]] common.sdc]

# ----------------------------------------------------------------------
# Ports (test_clk)
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set test [at_mean_arrival test_clk]

set inputs [get_ports {rst_n scan_en scan_in* wr_lane* tsv_rd_* tsv_status_*}]
set_input_delay {*}$test -max 2000 $inputs
set_input_delay {*}$test -min 0    $inputs

# The register bus and the log read data come from the tile's registers,
# as in the functional mode, with the same minimum delays
set bus_in [get_ports {reg_sel reg_wr reg_addr* reg_wdata*}]
set_input_delay {*}$test -max 2000 $bus_in
set_input_delay {*}$test -min 25   $bus_in
set log_in [get_ports log_rd_data*]
set_input_delay {*}$test -max 2000 $log_in
set_input_delay {*}$test -min 10   $log_in

set outputs [get_ports {scan_out* alert throttle tsv_wr_* log_wr_* log_rd_en log_rd_addr* reg_rdata* reg_ack}]
set_output_delay {*}$test -max 2000 $outputs
set_output_delay {*}$test -min 0    $outputs

# The read launch registers run on their own branch, 50 to 90 ps ahead
# of the mean arrival, and the PHY reads nothing in shift mode. Their
# hold budget allows for that lead, so that shift repair puts no buffer
# on the functional launch path.
set launch [get_ports rd_*]
set_output_delay {*}$test -max 2000 $launch
set_output_delay {*}$test -min 50   $launch
