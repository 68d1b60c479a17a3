# ----------------------------------------------------------------------------
# eco.tcl: timing repair on the routed database
# ----------------------------------------------------------------------------

source flow/lib/common.tcl

set ::clock_tree_built 1
load_stage $build/5_route.odb
set_propagated_clock [all_clocks]
set chip [ord::get_db_block]
file delete -force $build/reports/eco_drc.rpt

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# ASAP7 ships one extraction rule set, so both corners read the same SPEF.
proc extract_both_corners {spef} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
}

define_process_corner -ext_model_index 0 X
extract_both_corners $build/5_route.spef
report_stage eco_start
report_long_paths eco_start 200

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

if {$setup_slack < 0 || $hold_slack < $eco_hold_target_ps} {
    set masters [dict create]
    foreach inst [$chip getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    remove_fillers
    global_route -start_incremental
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
    detailed_route -droute_end_iter $route_end_iteration -verbose 1 \
        -output_drc $build/reports/eco_drc.rpt

    filler_placement $route_fill_cells
    global_connect
    check_supplies
    check_placement -verbose

    extract_both_corners $build/5_2_eco.spef
}

report_stage eco
report_long_paths eco 200

# ----------------------------------------------------------------------------
# Router markers
# ----------------------------------------------------------------------------

set markers 0
if {[file exists $build/reports/eco_drc.rpt]} {
    set channel [open $build/reports/eco_drc.rpt r]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type:*" [string trim $line]]} { incr markers }
    }
    close $channel
}
set channel [open $build/reports/eco.metrics a]
puts $channel [format "%-16s %s" drc_markers $markers]
close $channel
puts "metric drc_markers      $markers"

if {$markers > 0} {
    write_db $build/5_2_eco_drc.odb
    error "eco: $markers DRC markers left by the detailed router, see $build/reports/eco_drc.rpt"
}
write_db $build/5_2_eco.odb
