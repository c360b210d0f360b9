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

# Scan ports in functional mode, where scan_en is held low. Setup from
# the scan inputs is a false path in the functional constraints, so the
# input delays bind their hold. The 100 ps left to the top on each side
# keeps the partition's 500 ps budget.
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
# Hand-off views
# ----------------------------------------------------------------------

# The committed abstract, with the notch left open, and timing models
# equal those that make handoff writes from the routed tile
[[rebuilt]]
committed = "handoff/hci_tile.lef"
built     = "build/handoff/hci_tile/hci_tile.lef"

[[rebuilt]]
committed = "handoff/hci_tile_*.lib"
built     = "build/handoff/hci_tile/hci_tile_*.lib"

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

# The partitions' chains end in their lanes, so each scan link leaves a
# lane register of one partition for the next partition or a scan_out.
# It carries data only in shift mode, where every root runs on test_clk.
[[crossing]]
scheme = "other"
from   = ["u_pchan*.scan_out*"]
to     = ["scan_out*", "u_pchan*.scan_in*"]
reason = "scan links between partitions, read only in shift mode on test_clk"

# In the functional mode scan_en is held low and the scan inputs' setup
# is a false path, so the inputs into the partitions' chain heads read
# as asynchronous. They carry data only in shift mode.
[[crossing]]
scheme = "other"
from   = ["scan_in*"]
to     = ["u_pchan*.scan_in*"]
modes  = ["func"]
reason = "scan inputs into the partitions' chains, read only in shift mode on test_clk"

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

# APB accesses are 16-bit word accesses without protection levels
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]",
          "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]",
          "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]",
          "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "apb_pstrb[2]", "apb_pstrb[3]",
          "apb_pprot[0]", "apb_pprot[1]", "apb_pprot[2]"]
reason = "the registers are 16 bits wide at word addresses, so byte address bits 1:0, pwdata[31:16] and pstrb[3:2] are not used, and pprot has no meaning for them"

[[allow]]
what   = "constant_output"
names  = ["apb_prdata[16]", "apb_prdata[17]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]",
          "apb_prdata[21]", "apb_prdata[22]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]",
          "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]",
          "apb_prdata[31]"]
reason = "the registers are 16 bits wide, so prdata[31:16] reads as zero"
