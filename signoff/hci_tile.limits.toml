# ----------------------------------------------------------------------
# hci_tile.limits.toml
# Tile sign-off limits from the specification
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 28000    # twice the 14,000 estimated for the top: the size check allows 1.5 times this

[limits]
ir_drop_pct = 2.5

[timing]
max_delay_ns = 0.8889

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = ["clk_core", "pc*_wdqs*", "pc*_rdqs"]
modes          = ["func"]
period_ns      = 0.8889
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name           = ["pclk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name           = ["test_clk"]
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.15]

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# TSV side, from the mean clk_core arrival. Ahead of the PHY entries,
# whose patterns also match these names.
[[timing.port]]
name      = ["pc*_tsv_*"]
modes     = ["func"]
input_ns  = [0.0, 0.440]
output_ns = [0.0, 0.400]
against   = "mean"

# Write capture, after the lane's wdqs edge at the pin
[[timing.port]]
name     = ["pc*_wr_*"]
modes    = ["func"]
input_ns = [0.060, 0.380]
against  = "pin"

# Read launch, within 45 ps of the rdqs edge
[[timing.port]]
name      = ["pc*_rd_*"]
modes     = ["func"]
output_ns = [0.045, -0.045]
against   = "pin"

# Alert and throttle
[[timing.port]]
name      = ["pc*_alert", "pc*_throttle"]
modes     = ["func"]
output_ns = [0.0, 0.350]

# APB
[[timing.port]]
name      = ["apb_*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ----------------------------------------------------------------------
# Layers and power
# ----------------------------------------------------------------------

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 2.0

# ----------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------

[[goal]]
figure = "bench_tile_write_gbps"
min    = 2304.0

[[goal]]
figure = "bench_tile_read_gbps"
min    = 2304.0

# ----------------------------------------------------------------------
# Outline, frozen with the RTL
# ----------------------------------------------------------------------

# Bounding box 1,033.992 x 137.430 um, notch included
[[goal]]
figure = "die_area_um2"
max    = 142102.0
