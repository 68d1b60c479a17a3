# ----------------------------------------------------------------------------
# eco.tcl: extracted timing of the routed database
# ----------------------------------------------------------------------------

source flow/lib/common.tcl
# The ECO's input database, a name under $build: the routed database, or
# the result of the round before when eco_stage.sh runs a later round.
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_route"}]

set ::clock_tree_built 1
load_stage $build/$eco_input.odb
set_propagated_clock [all_clocks]

# extract_parasitics drops the router's patches from the database in memory,
# so this session writes its database before extraction and never after.
# The repair runs on that copy in eco_route.tcl, with the SPEF written here.
file delete -force $build/5_2_eco.odb $build/5_2_eco_placed.odb $build/5_2_eco_drc.odb $build/5_2_eco_drc_first.odb \
    $build/5_2_eco_repaired.odb $build/reports/eco_drc_before_fix.rpt
if {$eco_repair} {
    write_db $build/5_2_eco_placed.odb
} else {
    puts "eco: repair is off, the routed database goes on unchanged"
    write_db $build/5_2_eco.odb
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# ASAP7 ships one extraction rule set, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$eco_input.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build/$eco_input.spef
}
report_stage eco_start
report_long_paths eco_start 200

set setup_slack     [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack      [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_violations [sta::max_slew_violation_count]
set cap_violations  [sta::max_capacitance_violation_count]

set channel [open $build/reports/eco_start.metrics a]
puts $channel [format "%-16s %s" slew_violations $slew_violations]
puts $channel [format "%-16s %s" cap_violations $cap_violations]
close $channel
puts "metric slew_violations  $slew_violations"
puts "metric cap_violations   $cap_violations"

# ----------------------------------------------------------------------------
# Repair decision
# ----------------------------------------------------------------------------

if {!$eco_repair} {
    report_stage eco
    exit
}

# The copy is unchanged, so it becomes the stage result when nothing needs
# repair, and eco_route.tcl is then skipped.
if {$setup_slack >= 0 && $hold_slack >= $eco_hold_target_ps && $slew_violations == 0 && $cap_violations == 0} {
    puts "eco: nothing to repair, the routed database goes on unchanged"
    file rename -force $build/5_2_eco_placed.odb $build/5_2_eco.odb
    report_stage eco
}
