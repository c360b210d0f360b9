# ----------------------------------------------------------------------
# hci_pchan.limits.toml
# Partition sign-off limits from the specification
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 44000    # twice the 22,000 estimated: the size check allows 1.5 times this

[limits]
ir_drop_pct = 0.5

[timing]
max_delay_ns = 0.8889

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = ["clk_core", "wdqs*", "rdqs"]
modes          = ["func"]
period_ns      = 0.8889
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name           = ["test_clk"]
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.15]

# ----------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# ----------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------

[[goal]]
figure = "bench_pc_write_gbps"
min    = 288.0

[[goal]]
figure = "bench_pc_read_gbps"
min    = 288.0

# ----------------------------------------------------------------------
# Outline, frozen with the RTL
# ----------------------------------------------------------------------

# 119.448 x 41.310 um at 58% starting utilization
[[goal]]
figure = "die_area_um2"
max    = 4934.4
