# ----------------------------------------------------------------------------
# clock.tcl: ledger_tile clock tree settings
# ----------------------------------------------------------------------------

# The platform's clock wire estimate is 51 ohm/um. The tree is routed on M5,
# so its RC is used instead.
set_wire_rc -clock -layer M5

# One buffer size throughout, so the delay buffers that balance the gated
# branches against the free ones match the tree's own stages.
set cts_root_buffer       BUFx12f_ASAP7_75t_L
set cts_buffers           {BUFx12f_ASAP7_75t_L}
set cts_balance_levels    1
set cts_cluster_size      20
# At 40 um one leaf net of the port registers spanned 60 um, and its far
# clock pins saw 68 ps of slew at TT. At 25 um a leaf of tile_full_6 still
# spanned 42 um (clknet_leaf_2_clk_core_regs, 83 ps at TT on the free_q
# flops); at 15 um no clk_core leaf reaches more than 19 um from its buffer.
set cts_cluster_diameter  15
set cts_hold_margin_ps    10
set cts_repair_tns_pct    100
