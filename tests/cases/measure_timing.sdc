# ----------------------------------------------------------------------
# measure_timing.sdc
# Clocks of the small bad-case partition
# ----------------------------------------------------------------------

create_clock -name clk_core -period 888.9 [get_ports clk_core]
foreach lane {0 1 2 3} {
  create_clock -name wdqs$lane -period 888.9 [get_ports wdqs$lane]
}
create_generated_clock -name rdqs -source [get_ports clk_core] -divide_by 1 [get_ports rdqs]

set_clock_uncertainty -setup 26.7 [all_clocks]
set_clock_uncertainty -hold  8.0  [all_clocks]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]
set_input_delay 0 -clock clk_core [get_ports data_in]
set_output_delay -clock rdqs -max -35 [get_ports rd_*]
set_output_delay -clock rdqs -min  35 [get_ports rd_*]
