# ----------------------------------------------------------------------------
# ledger_bvh.toml: sign-off configuration of the top level
# ----------------------------------------------------------------------------
include = "signoff/ledger_bvh.limits.toml"
design = "design.json"

# The top holds twelve tile layouts and 45,000 cells of its own.
patience = 3

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------

# The tile's views come from its own build, and -D points at other sets or
# at a trial database of the top.
[vars]
tile_views = "build/ledger_bvh/tile"
top_odb    = "build/ledger_bvh/6_final.odb"
top_gds    = "build/ledger_bvh/views/ledger_bvh.gds"

[files]
synth = "build/ledger_bvh/1_synth.v"
odb   = "$top_odb"
gds   = "$top_gds"

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram7_256x256"

# The kit ships this macro as an empty stub, so the project's model stands in
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# ----------------------------------------------------------------------------
# Hardened tile
# ----------------------------------------------------------------------------


[[macro]]
name = "ledger_tile"
lef = "$tile_views/ledger_tile.lef"
gds = "$tile_views/ledger_tile.gds"
lib = { slow = "$tile_views/ledger_tile_ss.lib", typical = "$tile_views/ledger_tile_tt.lib", fast = "$tile_views/ledger_tile_ff.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/ledger_bvh_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ledger_bvh_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the locked ones
# ----------------------------------------------------------------------------

# Scan ports carry nothing in functional mode, and the stream ports carry
# nothing in shift mode, so each keeps its other mode's budget.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Clocks, resets and test controls
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The RTL declares the scan ports and ties scan_out low. The top's own
# flip-flops are swapped for scan flip-flops at the floorplan and stitched
# after global placement, so the netlists are compared with the chains off.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are added in the floorplan and placement stages"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The window covers the sustained part of the workload run, which the bench
# prints as figures.
[power]
workload = "test=workload"
from_ns  = "workload_from_ns"
to_ns    = "workload_to_ns"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_egress_fifo.publish_bin_q[2]_reg", "u_egress_fifo.publish_gray_q[*]_reg",
          "u_egress_fifo.read_bin_q[2]_reg", "u_egress_fifo.read_gray_q[*]_reg",
          "u_ingress_fifo.read_bin_q[2]_reg", "u_ingress_fifo.read_gray_q[*]_reg",
          "u_ingress_fifo.write_bin_q[2]_reg", "u_ingress_fifo.write_gray_q[*]_reg",
          "u_ingress_fifo.stop_request_q_reg", "u_ingress_fifo.stop_ack_q_reg",
          "u_link.core_state_q[*]_reg", "u_link.fabric_state_q[*]_reg"]
reason = "Gray-coded FIFO pointers, the ingress stop handshake and the two-bit Gray link state, each into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset_sync.meta_q_reg", "u_core_reset_sync.sync_q_reg"]
reason = "asynchronous core reset, caught and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_fabric_n"]
to     = ["u_fabric_reset_sync.meta_q_reg", "u_fabric_reset_sync.sync_q_reg"]
reason = "asynchronous fabric reset, caught and released through its own synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ingress_fifo.storage_q[*][*]_reg"]
reason = "ingress FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_egress_fifo.storage_q[*][*]_reg"]
reason = "egress FIFO words, read only below the synchronized publish pointer"
