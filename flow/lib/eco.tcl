# ----------------------------------------------------------------------------
# eco.tcl: timing repair on the routed database
# ----------------------------------------------------------------------------

source flow/lib/common.tcl

set ::clock_tree_built 1
load_stage $build/5_route.odb
set_propagated_clock [all_clocks]
set chip [ord::get_db_block]

# extract_parasitics drops the router's patches, so a database that goes on
# unchanged is written before it.
file delete -force $build/5_2_eco_placed.odb
if {!$eco_repair} {
    puts "eco: repair is off, the routed database goes on unchanged"
    write_db $build/5_2_eco.odb
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# ASAP7 ships one extraction rule set, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_route.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build/5_route.spef
}
report_stage eco_start
report_long_paths eco_start 200

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

if {!$eco_repair} {
    report_stage eco
    exit
}

if {$setup_slack < 0 || $hold_slack < $eco_hold_target_ps} {
    set masters [dict create]
    foreach inst [$chip getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    # The resizer routes the nets it changes on the global-route grid, which
    # a fresh session has to build first. The extracted parasitics stay in
    # force for every net it does not touch.
    remove_fillers
    global_route -congestion_iterations 30 -allow_congestion
    global_route -start_incremental
    repair_design
    repair_timing -setup -hold -hold_margin $eco_hold_margin_ps -setup_margin $eco_setup_margin_ps \
        -repair_tns 100 -max_buffer_percent 5

    # Only new and resized cells are legalized. The others are locked for
    # detailed_placement and given back their status afterwards.
    set changed {}
    set locked {}
    foreach inst [$chip getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        } elseif {![[$inst getMaster] isFiller]} {
            lappend changed $inst
        }
    }
    regroup_fences
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    puts "eco: [llength $changed] cells added or resized"

    # Every net on a changed cell is routed again.
    set rerouted 0
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr rerouted
            }
        }
    }
    puts "eco: $rerouted nets routed again"

    global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt
}

# The detailed route of the changed nets runs in a session of its own
# (eco_route.tcl). In this session it stopped with a segmentation fault
# while it built its guide query.
write_db $build/5_2_eco_placed.odb
