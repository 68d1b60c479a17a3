# ----------------------------------------------------------------------------
# route.tcl: detailed routing, antennas and fill
# ----------------------------------------------------------------------------

source flow/lib/common.tcl

set ::clock_tree_built 1
load_stage $build/5_1_grt.odb
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The guides of the global route are kept in the database. The layers come
# from set_routing_layers in load_stage.
detailed_route -droute_end_iter $route_end_iteration -verbose 1 \
    -output_drc $build/reports/route_drc.rpt

# The routed database is kept before fill, so that a failure later in the
# stage does not cost the detailed route.
write_db $build/5_route_unfilled.odb

set markers 0
set channel [open $build/reports/route_drc.rpt r]
foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" [string trim $line]]} { incr markers }
}
close $channel

# ASAP7's technology LEF has no antenna rules, so this finds nothing there.
check_antennas -report_file $build/reports/route_antennas.rpt

# ----------------------------------------------------------------------------
# Fill and database
# ----------------------------------------------------------------------------

filler_placement $route_fill_cells
global_connect
check_supplies
check_placement -verbose

estimate_parasitics -global_routing
report_stage route
set channel [open $build/reports/route.metrics a]
puts $channel [format "%-16s %s" drc_markers $markers]
close $channel
puts "metric drc_markers      $markers"

# A database with markers is kept under another name for inspection, so
# that make never takes it for a finished stage.
if {$markers > 0} {
    write_db $build/5_route_drc.odb
    error "route: $markers DRC markers left by the detailed router, see $build/reports/route_drc.rpt"
}
write_db $build/5_route.odb
