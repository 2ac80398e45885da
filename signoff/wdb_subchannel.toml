# ------------------------------------------------------------------
# wdb_subchannel.toml
# Subchannel partition sign-off configuration
# ------------------------------------------------------------------

include = "signoff/wdb_subchannel.limits.toml"
design  = "designs/wdb_subchannel.json"

# A run on an earlier stage's database: -D stage=3_place
[vars]
stage = "6_final"

[files]
synth = "build/flow/wdb_subchannel/1_synth.v"
odb   = "build/flow/wdb_subchannel/$stage.odb"
gds   = "build/flow/wdb_subchannel/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/constraints/wdb_subchannel.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/wdb_subchannel.shift.sdc"]

# Each domain mux output carries scan_clk under a name of its own.
[[timing.clock]]
name           = "scan_clk_*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.035]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------
# Derived from the top's budgets in the partition's SDC: the top's
# sch_ and drain_ budgets plus its wiring to the partition's edge, the
# top's launch and capture at the tower edge for its own buses, and a
# ring hop shared between two neighbouring partitions.
[[timing.port]]
name      = "sch_*"
modes     = ["func"]
input_ns  = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5
against   = "mean"

[[timing.port]]
name      = ["enq_*", "lookup_*", "pool_*", "line_free_*"]
modes     = ["func"]
input_ns  = [0.0, 0.700]
output_ns = [0.0, 0.700]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5
against   = "mean"

[[timing.port]]
name      = "drain_*"
modes     = ["func"]
output_ns = [0.0, 0.600]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5
against   = "mean"

[[timing.port]]
name      = "ring_*"
modes     = ["func"]
input_ns  = [0.0, 2.6]
output_ns = [0.0, 2.6]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5
against   = "mean"

# The tester drives and samples every data port against scan_clk.
[[timing.port]]
name      = ["sch_*", "enq_*", "lookup_*", "pool_*", "line_free_*", "drain_*", "ring_*", "scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5
against   = "mean"

# In functional mode each scan output is a functional flop's output,
# timed against that flop's own clock; nothing outside samples it in
# this mode, so it has all but 100 ps of the period.
[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.100]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5
against   = "mean"

# Clocks, resets and test pins: drive and load only.
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------
# Two small domains share one chain, joined by a lockup latch on the
# launching domain's clock (flow/scripts/scan_stitch.tcl).
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lockup latch between the two domains of a shared chain"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops at the floorplan and chains are stitched after global placement"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_phy_n", "rst_ring_n"]
modes  = ["func"]
reason = "each reset pin is asserted and released through its own domain's synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_phy_crossing.write_gray_q*", "u_phy_crossing.request_q*",
          "u_phy_crossing.read_gray_q*", "u_phy_crossing.need_q*", "u_phy_crossing.ack_q*",
          "u_phy_crossing.write_ptr_q[5]", "u_phy_crossing.read_ptr_q[5]"]
reason = "PHY FIFO Gray pointers and the four-phase clear handshake between core_clk and phy_clk; a Gray code's top bit equals the binary pointer's, and synthesis keeps one flop for both"

[[crossing]]
scheme = "qualified"
from   = ["u_phy_crossing.g_place*"]
reason = "PHY FIFO beats, read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.request_q*", "u_ring_node.ack_q*", "u_core_reset.stage3_q*", "u_ring_reset.stage3_q*"]
reason = "ring register transfer handshake, and each side's reset state seen by the other"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.frame_q*", "u_ring_node.response_*"]
reason = "ring frame and core response, held from before the request until after the acknowledge"
