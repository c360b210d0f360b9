# ----------------------------------------------------------------------
# hci_pchan.toml
# Partition sign-off configuration
# ----------------------------------------------------------------------

include = "signoff/hci_pchan.limits.toml"
design  = "designs/hci_pchan.json"

[files]
synth = "build/hci_pchan/synth.v"
odb   = "build/hci_pchan/final.odb"
gds   = "build/hci_pchan/final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hci_pchan_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hci_pchan_shift.sdc"]

# ----------------------------------------------------------------------
# Port budgets toward the top
# ----------------------------------------------------------------------

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Write capture after the lane's wdqs edge at the pin, with 50 ps of top
# data buffering on the tile's 380 ps
[[timing.port]]
name     = ["wr_*"]
modes    = ["func"]
input_ns = [0.060, 0.430]
against  = "pin"

# Read launch within 45 ps of rdqs at the partition pins, as specified
[[timing.port]]
name      = ["rd_*"]
modes     = ["func"]
output_ns = [0.045, -0.045]
against   = "pin"

# TSV side, with 150 ps for the top's port buffers and the 90 um of wire
# across the north band
[[timing.port]]
name      = ["tsv_*"]
modes     = ["func"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.550]

# Alert and throttle, 50 ps for the top
[[timing.port]]
name      = ["alert", "throttle"]
modes     = ["func"]
output_ns = [0.0, 0.400]

# Log buses, of which the top takes 600 ps of one cycle. The read data
# come from the tile's log registers, at least 11.7 ps after the mean
# arrival at FF (run tile-route-3), so 10 ps of minimum delay is stated.
[[timing.port]]
name      = ["log_rd_data*"]
modes     = ["func"]
input_ns  = [0.010, 0.600]

[[timing.port]]
name      = ["log_rd_data*"]
modes     = ["shift"]
input_ns  = [0.010, 2.0]

[[timing.port]]
name      = ["log_*"]
modes     = ["func"]
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.600]

# Register bus and the top's synchronized core reset, registered at the
# partition pins, so the top takes 650 ps of the cycle for its long runs.
# The bus inputs come from the tile's pipeline registers, at least
# 28.4 ps after the mean arrival at FF (run tile-route-3), so 25 ps of
# minimum delay is stated for them in both modes.
[[timing.port]]
name      = ["reg_sel", "reg_wr", "reg_addr*", "reg_wdata*"]
modes     = ["func"]
input_ns  = [0.025, 0.650]

[[timing.port]]
name      = ["reg_sel", "reg_wr", "reg_addr*", "reg_wdata*"]
modes     = ["shift"]
input_ns  = [0.025, 2.0]

[[timing.port]]
name      = ["reg_*", "rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.650]
output_ns = [0.0, 0.650]

# Scan ports, idle while scan_en is low, on the register bus budget
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

# In shift mode the PHY reads nothing, and the read launch registers run
# 50 to 90 ps ahead of the mean arrival on their own branch, so their
# pins allow 50 ps of outside hold delay
[[timing.port]]
name      = ["rd_*"]
modes     = ["shift"]
output_ns = [0.050, 2.0]

# Scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# The read launch registers hang on a short branch of their own from the
# clock mux, about 150 ps ahead of the core tree, so that the partition's
# arcs from clk_core to rd_* and rdqs are short and alike at the tile.
# They are timed against rdqs at the pins.
[[timing.offset]]
name   = ["rd_lane*_reg", "rd_valid_reg"]
reason = "read launch registers clocked from their own branch off the clock mux, ahead of the core tree, for the read window at the pins"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis, and the RTL ties scan_out low until then"

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# The committed abstract and timing models equal those that make handoff
# writes from the routed partition
[[rebuilt]]
committed = "handoff/hci_pchan.lef"
built     = "build/handoff/hci_pchan/hci_pchan.lef"

[[rebuilt]]
committed = "handoff/hci_pchan_*.lib"
built     = "build/handoff/hci_pchan/hci_pchan_*.lib"

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# The bench runs at the tile, which holds the log macros
[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------
# Crossings between the lanes and the core
# ----------------------------------------------------------------------

# Chains enter on the core root and end in the lanes, so a lane flop
# drives each scan_out. It carries data only in shift mode, where every
# root runs on test_clk, and the next chain takes it on test_clk.
[[crossing]]
scheme = "other"
from   = ["u_capture_fifo*"]
to     = ["scan_out*"]
reason = "last flop of a scan chain, whose scan_out is read only in shift mode on test_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_capture_fifo*.u_pointer_sync.data_in*"]
reason = "capture FIFO write pointers, Johnson coded so that one bit changes per write, into two-flop synchronizers on clk_core"

[[crossing]]
scheme = "synchroniser"
from   = ["lane_open*"]
reason = "lane open level from the core into a two-flop synchronizer in each lane, where it also holds the lane in reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_alert_ctrl.g_lane[*].u_armed_sync.data_in*"]
reason = "lane armed levels back to the core through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_capture_fifo*.g_entry[*].entry_word*"]
to     = ["capture_crc*", "capture_dq*"]
reason = "capture FIFO entries, popped only after the synchronized write pointer shows them written, and not written again before the pop"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock root to another"

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]",
          "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]"]
reason = "the partition's registers use bits 6:0 and 15 of the 16-bit register bus, and bits 14:7 are reserved"
