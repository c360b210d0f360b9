# ----------------------------------------------------------------------
# hci_tile.toml
# Tile sign-off configuration
# ----------------------------------------------------------------------

include = ["signoff/hci_tile.limits.toml", "signoff/hci_tile_power.toml"]
design  = "design.json"

[files]
synth = "build/hci_tile/synth.v"
odb   = "build/hci_tile/final.odb"
gds   = "build/hci_tile/final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hci_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hci_tile_shift.sdc"]

# ----------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------

# Scan ports, idle while scan_en is low. The 100 ps left to the top on
# each side keeps the partition's 500 ps budget.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

# ----------------------------------------------------------------------
# Supply bumps
# ----------------------------------------------------------------------

# The bump feed points are written by the grid stage and committed, so
# that the configuration reads without a build
[[rebuilt]]
committed = "signoff/hci_tile_power.toml"
built     = "build/hci_tile/power_sources.toml"

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name = "hci_pchan"
lef  = "build/hci_pchan/views/hci_pchan.lef"
gds  = "build/hci_pchan/final.gds"
lib  = { slow = "build/hci_pchan/views/hci_pchan_SS.lib", typical = "build/hci_pchan/views/hci_pchan_TT.lib", fast = "build/hci_pchan/views/hci_pchan_FF.lib" }

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's scan flops are swapped in and stitched after synthesis, and the RTL ties scan_out[23:16] low until then"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.u_sync.stage1*"]
modes  = ["func"]
reason = "asynchronous core reset pin into its two-flop synchronizer on clk_core"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset_sync.stage1*"]
modes  = ["func"]
reason = "asynchronous APB reset pin into its two-flop synchronizer on pclk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request_q*", "u_apb.acknowledge_q*"]
reason = "four-phase APB request (pclk to clk_core) and acknowledge (clk_core to pclk) levels into two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["top_rst_n*"]
reason = "registered core reset into a two-flop synchronizer on pclk, so that the APB side refuses accesses while the core is in reset"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.request_wr_q*", "u_apb.request_pchan_q*", "u_apb.request_addr_q*", "u_apb.request_wdata_q*"]
to     = ["cmd_wr*", "cmd_sel*", "cmd_addr*", "cmd_wdata*"]
reason = "request payload, loaded with the request and held until the acknowledge is seen, taken on clk_core only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.rdata_q*", "u_apb.error_q*"]
to     = ["apb_prdata*", "apb_pslverr*"]
reason = "response, loaded where the acknowledge rises and held until the request falls, taken on pclk only while the synchronized acknowledge is high"

# ----------------------------------------------------------------------
# Pass-through
# ----------------------------------------------------------------------

[[goal]]
figure = "bench_pass_through_cycles"
max    = 11

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock root to another"
