# ----------------------------------------------------------------------------
# setup.tcl: ledger_bvh flow settings
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set design_top      ledger_bvh
set design_level    top

# The first Vt gives the flops, tie cells and taps.
set vt_list         {L R SL}

set sdc_func        constraints/ledger_bvh_func.sdc
set sdc_shift       constraints/ledger_bvh_shift.sdc

set routing_layers  {M2 M7}

set dont_use_cells  {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDFL* ICG* DHL* DLL*}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The tile views are written by make top-tile-views (flow/ledger_bvh/views.mk).
# They are also listed as plain files, because the stamps hash a file named
# in a list but not one inside the corner dictionary.
set kit_lef  $::env(FLOW_HOME)/platforms/asap7/lef
set kit_lib  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tile_views build/ledger_bvh/tile
set tile_view_files [list \
    $tile_views/ledger_tile.lef \
    $tile_views/ledger_tile_ss.lib \
    $tile_views/ledger_tile_ff.lib]

set lib_macro_lefs [list \
    $kit_lef/fakeram7_256x256.lef \
    $kit_lef/fakeram7_64x256.lef \
    $tile_views/ledger_tile.lef]

# The SRAMs have a typical view only, which serves both corners.
set lib_macro_libs [dict create \
    ss [list $kit_lib/fakeram7_256x256.lib $kit_lib/fakeram7_64x256.lib $tile_views/ledger_tile_ss.lib] \
    ff [list $kit_lib/fakeram7_256x256.lib $kit_lib/fakeram7_64x256.lib $tile_views/ledger_tile_ff.lib]]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set synth_rtl_files [concat \
    rtl/common/ledger_pkg.sv \
    [lsearch -all -inline -not [lsort [glob -nocomplain rtl/common/*.sv]] rtl/common/ledger_pkg.sv] \
    [lsort [glob -nocomplain rtl/tile/*.sv]] \
    [lsort [glob -nocomplain rtl/top/*.sv]] \
    $::env(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x256.sv \
    tb/models/fakeram7_64x256.sv]

set synth_blackboxes      {ledger_tile fakeram7_256x256 fakeram7_64x256}
set synth_keep_hierarchy  {}
set synth_period_ps       1250
set synth_abc_vt          {L}
set synth_abc_driver      BUFx2_ASAP7_75t_L
set synth_abc_load_ff     3.9
# The gate is LVT like the tree's buffers, so that gated and free branches
# change more alike from SS to FF.
set synth_clock_gate_cell ICGx1_ASAP7_75t_L
# Only the synchronizer flops have an asynchronous reset, and they map to
# DFFASRHQNx1, which scan leaves alone.
set synth_flop_dont_use   {DFFHQx4* DFFLQ* DFFHQNx2* DFFHQNx3*}
set synth_dont_use        {*x1p*_ASAP7* *xp*_ASAP7*}
# Flops keep the names of the RTL registers, which the RTL comparison
# partners by name.
set synth_register_names  1

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_enable_port  scan_en
set scan_in_port      scan_in
set scan_out_port     scan_out
set scan_chains       12
set scan_max_flops    600

# Synchronizer first stages and the reset synchronizers stay out of the
# chains.
set scan_exclude      {*_sync.meta_q* *_reset_sync.*}

# The scan ports are on the west edge, so chains run east and come back.
set scan_port_edge    west

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set floorplan_tile_gap_um      5.0
set floorplan_band_um          56.0
set floorplan_bank_channel_um  20.0

# Free band between the core edge and each tile row. The spine's M5 and M6
# straps end at the core edge, and the tile pins need room beyond them.
set floorplan_pin_band_um      2.16

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density        0.55
set place_hook           flow/ledger_bvh/global_route_repair.tcl
set place_hold_margin_ps 10

# The trunk lost 32 ps from placement to the clock tree and 35 ps more by
# global route in the first full run, so placement repairs with a margin.
set place_setup_margin_ps 30

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Global-route capacity held back per layer. M2 keeps room for pin access
# to the trunk repeaters, which sit close together in front of the tile pins.
set grt_layer_adjustments {M2 0.30 M3 0.15 M4 0.10 M5 0.10 M6 0.10 M7 0.10}
# The tree is estimated with M5's RC, so clock nets stay on M4 to M7.
set grt_clock_layers      {M4 M7}
set grt_repair_timing     1
# Extracted slews after detailed route ran up to 8% above those on
# global-route wires in the first full run, so the incremental repair aims
# 15% below the limits. In top_full_2 the nets along the tile rows, with up
# to 280 um of M6 beside other long wires, read 38 to 47% above their
# global-route slew once extracted (coupling), and the bank response nets
# of 250 um on M2 to M4 reached 687 ps. Wires longer than 200 um are
# therefore buffered, and slew repaired to 30% below the limits, on
# placement parasitics ahead of the incremental repair. At 150 um the
# resizer warned that the limit lengthens wire delays (RSZ-0065, from
# 151 um), and it added 7,635 buffers.
set grt_slew_margin_pct     15
set grt_presize_wire_um     200
set grt_presize_slew_margin_pct 30
set grt_repair_design_last  1
set grt_hold_margin_ps    10
set grt_repair_tns_pct    100
# In the first full route, iterations 5 to 8 left 472 to 459 violations
# at about a minute and a half each, so the route stops after iteration 10
# and its DRC report is read instead.
set route_end_iteration   10
# Each Vt's implant needs fillers of its own (DPL-0050 otherwise).
set route_fill_cells      {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                           FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# Finish and views
# ----------------------------------------------------------------------------

# The kit has no layout for either SRAM, so both stay empty cells in the
# GDS. The tile's layout is merged once top-tile-views has copied it from
# the finished tile.
set views_gds_abstract  {fakeram7_256x256 fakeram7_64x256}
set views_gds_macros    [list $tile_views/ledger_tile.gds]

# The typical view is written with the tile's typical model. The SRAMs'
# only view serves every corner.
set views_macro_libs [dict create \
    tt [list $kit_lib/fakeram7_256x256.lib $kit_lib/fakeram7_64x256.lib $tile_views/ledger_tile_tt.lib]]

# ----------------------------------------------------------------------------
# ECO on the routed top
# ----------------------------------------------------------------------------

# The routed top is repaired on its extracted parasitics (flow/lib/eco.tcl
# and eco_route.tcl), as the tile is. In top_full_2 the router's coupling
# left 650 pins over the slew limit that the global-route estimate had
# passed, and only the extracted parasitics show them.
set eco_repair           1
# Flat timing reads hold inside a tile 4 to 6 ps worse than the tile alone,
# and the top keeps the same margin on its own paths.
set eco_hold_target_ps   6
# A margin of 20 ps put 3,795 endpoints of top_full_4 under repair, since the
# global-route stage leaves hold at +10 ps, and the 3,889 cells added then
# overflowed the incremental global route.
set eco_hold_margin_ps   10
# In top_full_5 the ECO met that margin on its estimates, and inputs of
# tiles then missed hold by up to 5.8 ps once routed and extracted (a loss
# of at least 15.8 ps), SRAM write data by up to 2.3 ps (at least 12.3). The
# hold repairs therefore see the SDC's 8 ps of hold uncertainty raised to
# 18 ps at the tile clock pins and to 13 ps at the SRAM clock pins. On
# top_full_5's routed database the ECO's repair session then inserted 189
# hold buffers against 148. In top_full_7 flat timing then read hold 3.5 ps
# worse than the tile's model, -0.5 ps into tile 8's dsp_data_q[39], so the
# tile clock pins take 22 ps.
set eco_hold_pin_uncertainty_ps [dict create {g_tile*/clk_core} 22 {*u_macro/clk} 13]
# Flat timing read bank 3's response paths into tile 0 15.6 ps harder than
# the top with the tile's Liberty model did (top_full_7: -2.1 against +13.5
# ps), so the ECO's setup repairs see the SDC's 40 ps of setup uncertainty
# raised to 56 ps at the tile clock pins. The SRAM clock pins keep the SDC's
# 40 ps, stated here because they have a hold uncertainty of their own.
set eco_setup_pin_uncertainty_ps [dict create {g_tile*/clk_core} 56 {*u_macro/clk} 40]
# Vt swaps take setup to this margin, and hold buffers may not take it
# below: the tile's figure, where extraction read a new net 23 ps slower
# than its global-route estimate.
set eco_setup_margin_ps  25
# Drivers of nets slower than this are swapped to SLVT (Liberty limit 320).
set eco_slew_target_ps   300
# In top_full_3 the ECO's repair_design buffered long nets with 21 BUFx2,
# and 10 of their nets read 363 to 509 ps once routed and extracted (limit
# 320), among the 16 pins over the limit at sign-off.
set eco_repair_dont_use  {*/BUFx2_ASAP7_75t_* */BUFx3_ASAP7_75t_*}
# top_full_6's ECO ended, on its extraction, at -8.3 ps setup (two
# endpoints), -0.1 ps hold (one) and 15 pins over the slew limit, after one
# round that added 774 cells. A second round starts from that result when
# the first one misses a target (flow/lib/eco_stage.sh).
set eco_rounds           2
# The ECO routes with the detailed-route schedule of flow/lib/eco_route.tcl,
# as the tile does.
