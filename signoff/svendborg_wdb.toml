# ------------------------------------------------------------------
# svendborg_wdb.toml
# Top sign-off configuration
# ------------------------------------------------------------------

include = ["signoff/svendborg_wdb.limits.toml", "signoff/svendborg_wdb.power.toml"]
design  = "designs/svendborg_wdb.json"
patience = 3

# A run on an earlier stage's database: -D stage=3_place
[vars]
stage = "6_final"

[files]
synth = "build/flow/svendborg_wdb/1_synth.v"
odb   = "build/flow/svendborg_wdb/$stage.odb"
gds   = "build/flow/svendborg_wdb/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/constraints/svendborg_wdb.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/svendborg_wdb.shift.sdc"]

# Each of the top's domain mux outputs carries scan_clk under a name of
# its own.
[[timing.clock]]
name           = "scan_clk_*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.035]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------
# The tester drives and samples every data port against scan_clk.
[[timing.port]]
name      = ["host_*", "fwd_*", "sch_*", "drain_*", "ring_*", "scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# In functional mode each scan output is a functional flop's output,
# timed against that flop's own clock; nothing outside samples it in
# this mode, so it has all but 100 ps of the period.
[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.100]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# Clocks, resets and test pins: drive and load only.
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------
[[macro]]
name   = "wdb_subchannel"
lef    = "build/flow/wdb_subchannel/abstract/wdb_subchannel.lef"
gds    = "build/flow/wdb_subchannel/6_final.gds"
lib    = { slow = "build/flow/wdb_subchannel/abstract/wdb_subchannel_slow.lib", typical = "build/flow/wdb_subchannel/abstract/wdb_subchannel_typ.lib", fast = "build/flow/wdb_subchannel/abstract/wdb_subchannel_fast.lib" }
report = "build/signoff/wdb_subchannel/report.json"

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops at the floorplan and the top's own chains are stitched after global placement"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------
# The pool and the forward read work on whole 64-byte lines, so the
# byte offset of both addresses is not read.
[[allow]]
what   = "unread_input"
names  = ["host_addr[0]", "host_addr[1]", "host_addr[2]", "host_addr[3]", "host_addr[4]", "host_addr[5]",
          "fwd_req_addr[0]", "fwd_req_addr[1]", "fwd_req_addr[2]", "fwd_req_addr[3]", "fwd_req_addr[4]",
          "fwd_req_addr[5]"]
reason = "byte offset within a 64-byte line; writes and forward reads move whole lines"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------
[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_ring_n", "rst_phy_n"]
to     = ["g_subchannel*.u_subchannel.rst_core_n", "g_subchannel*.u_subchannel.rst_ring_n",
          "g_subchannel*.u_subchannel.rst_phy_n"]
modes  = ["func"]
reason = "each partition takes the raw reset pins and synchronizes them itself, proved at its own level"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_ring_n"]
modes  = ["func"]
reason = "the top's own reset pins are asserted and released through its own domains' synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_root.u_node.request_q*", "u_ring_root.u_node.ack_q*",
          "u_core_reset_sync.stage3_q*", "u_ring_reset_sync.stage3_q*"]
reason = "ring root register transfer handshake, and each side's reset state seen by the other"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_root.u_node.frame_q*", "u_ring_root.u_node.response_*"]
reason = "ring frame and core response, held from before the request until after the acknowledge"

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------
# The die of the RTL-freeze outline, 604.8 x 591.12 um (specification,
# section "Outline")
[[goal]]
figure = "die_area_um2"
max    = 357510
