# ----------------------------------------------------------------------
# measure_core_clock.sdc
# Core clock of the small launch branch cases
# ----------------------------------------------------------------------

create_clock -name clk_core -period 888.9 [get_ports clk_core]

set_clock_uncertainty -setup 26.7 [all_clocks]
set_clock_uncertainty -hold  8.0  [all_clocks]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]
set_input_delay 0 -clock clk_core [get_ports data_in]
