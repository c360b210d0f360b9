# ----------------------------------------------------------------------
# lane_report_tile.sdc
# Clocks of the small lane report tile
# ----------------------------------------------------------------------

set core_period 888.9

create_clock -name clk_core -period $core_period [get_ports clk_core]

foreach pc {0 1 2 3 4 5 6 7} {
  foreach lane {0 1 2 3} {
    create_clock -name pc${pc}_wdqs$lane -period $core_period [get_ports pc${pc}_wdqs$lane]
  }
  create_generated_clock -name pc${pc}_rdqs -source [get_ports clk_core] -divide_by 1 [get_ports pc${pc}_rdqs]
}
