# ----------------------------------------------------------------------------
# eco_route.tcl: detailed route and fill after the routed-database ECO
# ----------------------------------------------------------------------------

source flow/lib/common.tcl

set ::clock_tree_built 1
load_stage $build/5_2_eco_placed.odb
set_propagated_clock [all_clocks]
file delete -force $build/reports/eco_drc.rpt

# ----------------------------------------------------------------------------
# Detailed route of the changed nets
# ----------------------------------------------------------------------------

detailed_route -droute_end_iter $route_end_iteration -verbose 1 \
    -output_drc $build/reports/eco_drc.rpt

set markers 0
set channel [open $build/reports/eco_drc.rpt r]
foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" [string trim $line]]} { incr markers }
}
close $channel

remove_fillers
filler_placement $route_fill_cells
global_connect
check_supplies
check_placement -verbose

# ----------------------------------------------------------------------------
# Extraction and reports
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_2_eco.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build/5_2_eco.spef
}
report_stage eco
report_long_paths eco 200

set channel [open $build/reports/eco.metrics a]
puts $channel [format "%-16s %s" drc_markers $markers]
close $channel
puts "metric drc_markers      $markers"

if {$markers > 0} {
    write_db $build/5_2_eco_drc.odb
    error "eco: $markers DRC markers left by the detailed router, see $build/reports/eco_drc.rpt"
}
write_db $build/5_2_eco.odb
