# ----------------------------------------------------------------------------
# global_route_repair.tcl: ledger_bvh repair on global-route wires
# ----------------------------------------------------------------------------

# Placement buffers the trunk against estimated wires, and the routed wires
# are longer and partly on M2. The top is therefore routed globally inside
# the place stage and repaired on those parasitics, at SS for setup and at
# FF for hold.

set chip [ord::get_db_block]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

global_route -congestion_report_file $build/reports/place_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage place_global_route

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

# BUFx2 and BUFx3 are kept out of this repair, as they are out of the ECO's
# slew repair. In top_full_7 the worst setup paths ran from bank 3 into tile
# 0 through BUFx2 and BUFx3 of the placement stage, each driving a wire of
# up to 120 ps with a transition of up to 356 ps.
set small_buffers [get_lib_cells {*/BUFx2_ASAP7_75t_* */BUFx3_ASAP7_75t_*}]
set_dont_use $small_buffers
set cells_before [llength [$chip getInsts]]
repair_design
repair_timing -setup -skip_pin_swap -repair_tns 100 -setup_margin $place_setup_margin_ps
puts "place: [expr {[llength [$chip getInsts]] - $cells_before}] cells added by setup repair on routed wires"
unset_dont_use $small_buffers

report_stage place_global_route_repair
report_long_paths place_global_route_repair 200

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# Hold is repaired on placement parasitics. On global-route parasitics every
# hold buffer reroutes the design incrementally, and about 1,200 buffers ran
# for more than 15 minutes without finishing. Most of them go in front of
# the SRAM inputs, which need about 50 ps at every corner.
estimate_parasitics -placement
set cells_before [llength [$chip getInsts]]
repair_timing -hold -hold_margin $place_hold_margin_ps -max_buffer_percent 40
puts "place: [expr {[llength [$chip getInsts]] - $cells_before}] hold buffers added"

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
