# ----------------------------------------------------------------------------
# ledger_tile.toml: sign-off configuration of the hardened tile
# ----------------------------------------------------------------------------
include = "signoff/ledger_tile.limits.toml"
design = "designs/ledger_tile.json"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------

# -D tile_odb=... judges another database of the tile, such as a trial.
[vars]
tile_odb = "build/ledger_tile/6_final.odb"
tile_gds = "build/ledger_tile/views/ledger_tile.gds"

[files]
synth = "build/ledger_tile/1_synth.v"
odb   = "$tile_odb"
gds   = "$tile_gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/ledger_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ledger_tile_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Each tile's reset comes from a register of its own at the top, placed at
# the tile's rst_n pin; the tile keeps 650 ps for its buffer tree to every
# control flop, and the top is given 600 ps.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# Inputs arrive 0.9 ns into the cycle from the top's registers over the trunk,
# which leaves 350 ps for the tile's pin logic. They change no earlier than
# 50 ps, which the top's hold repair against the tile model gives. Outputs leave
# registers within 250 ps, which leaves the top 1.0 ns.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.05, 0.9]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.05, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The RTL declares the scan ports and ties scan_out low. The flip-flops are
# swapped for scan flip-flops at the floorplan and stitched after global
# placement, so the netlists are compared with the chains off.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are added in the floorplan and placement stages"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"
