# ----------------------------------------------------------------------------
# eco_route.tcl: repair, legalization and global route of the ECO
# ----------------------------------------------------------------------------

source flow/lib/common.tcl
# The ECO's input database, a name under $build: the routed database, or
# the result of the round before when eco_stage.sh runs a later round.
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_route"}]

set ::clock_tree_built 1
load_stage $build/5_2_eco_placed.odb
set_propagated_clock [all_clocks]
set chip [ord::get_db_block]
file delete -force $build/reports/eco_drc.rpt

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The resizer estimates each net that it changes from the incremental global
# route, which starts from the guides kept in the database. All other nets
# keep the parasitics extracted by eco.tcl. Fillers go first, since their
# removal would leave the estimate out of date (EST-0104 in the resizer).
# The global router must be running before any cell is swapped, or the
# resizer's first swapMaster crashes in its callback.
remove_fillers
estimate_parasitics -global_routing
foreach corner {ss ff} {
    read_spef -corner $corner $build/$eco_input.spef
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Cell state
# ----------------------------------------------------------------------------

# Outline and pin boxes of a master. A Vt swap keeps them, and so keeps the
# cell's place and its wires.
proc footprint {master} {
    set shape [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        set box [$mterm getBBox]
        lappend shape [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    return $shape
}

# Master, footprint, location, orientation and the net on each signal pin of
# every cell.
proc cell_state {} {
    set footprints [dict create]
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set master_name [$master getName]
        if {![dict exists $footprints $master_name]} {
            dict set footprints $master_name [footprint $master]
        }
        set pins [dict create]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set pins [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set cells [$inst getName] [list $master_name [dict get $footprints $master_name] \
            [$inst getLocation] [$inst getOrient] $pins]
    }
    return $cells
}

set cells_before [cell_state]

# A block may ask more setup margin at some clock pins than the SDC gives
# (eco_setup_pin_uncertainty_ps: pin pattern and setup uncertainty in ps, in
# place of the SDC's at those pins), where the timing views of a partition
# read the paths into it more kindly than flat timing across the hierarchy.
# It holds for every repair of this session, a last pass of Vt swaps after
# the slew and hold repairs takes setup back to the margin with it, and it
# is taken off before the reports.
set setup_pins {}
if {[info exists eco_setup_pin_uncertainty_ps]} {
    dict for {pattern value} $eco_setup_pin_uncertainty_ps {
        set pins [get_pins $pattern]
        set_clock_uncertainty -setup $value $pins
        lappend setup_pins $pins
        puts "eco: setup uncertainty $value ps at [llength $pins] pins $pattern"
    }
}

# ----------------------------------------------------------------------------
# Setup and slew by Vt swaps
# ----------------------------------------------------------------------------

# A Vt swap changes no footprint, so it needs no legalization and no new
# wiring. Setup is taken to a margin this way first.
repair_timing -setup -setup_margin $eco_setup_margin_ps -sequence vt_swap -repair_tns 100

# Each net slower than the target gets its driver in SLVT. The target is set
# as a design limit for the search and the Liberty limit is put back after.
set slew_limit [sta::time_sta_ui [sta::max_slew_check_limit]]
set_max_transition $eco_slew_target_ps [current_design]
set slew_swaps 0
for {set round 0} {$round < 3} {incr round} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]
    set swapped 0
    foreach line [split $report \n] {
        if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} continue
        set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
        if {$net eq ""} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            set cell [get_cells -of_objects $driver]
            set master [get_property $cell ref_name]
            if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster]} continue
            if {[get_lib_cells -quiet */$faster] eq ""} continue
            replace_cell [get_full_name $cell] $faster
            incr swapped
        }
    }
    incr slew_swaps $swapped
    if {$swapped == 0} break
}
set_max_transition $slew_limit [current_design]
puts "eco: $slew_swaps drivers of slow nets swapped to SLVT"

# ----------------------------------------------------------------------------
# Remaining repair
# ----------------------------------------------------------------------------

# Buffers are not removed, since each removal merges two routed nets that
# then have to be routed again.
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0} {
    repair_timing -setup -setup_margin $eco_setup_margin_ps -repair_tns 100 \
        -max_buffer_percent 5 -skip_buffer_removal
}

# The slew repair. A block may bar small buffers from it
# (eco_repair_dont_use), since the resizer judges the nets that it buffers
# on global-route estimates, which read low where long wires run side by
# side.
proc slew_repair {} {
    global eco_repair_dont_use eco_input
    if {[info exists eco_repair_dont_use]} {
        set_dont_use [get_lib_cells $eco_repair_dont_use]
    }
    if {$eco_input eq "5_route"} {
        repair_design_around_broken_routes
    } else {
        repair_violating_nets
    }
    if {[info exists eco_repair_dont_use]} {
        unset_dont_use [get_lib_cells $eco_repair_dont_use]
    }
}

# A later round repairs only the nets that are over the slew target
# (eco_slew_target_ps) or the capacitance limit when the repair starts; the
# target stands in for the Liberty limit while it runs, and every other
# signal net is kept from it (dont_touch, on the database's nets, and given
# back afterwards). In top_full_7 the second round's repair_design, open to
# every net of round 1's routed result, stopped on RSZ-0074 on eight nets
# in turn, none of them over a limit; the five pins over the slew limit
# (324.3 ps at most) were inputs of placement-stage buffers. The target
# leaves 20 ps for the difference between the estimate and extraction.
proc repair_violating_nets {} {
    global eco_slew_target_ps chip
    set slew_limit [sta::time_sta_ui [sta::max_slew_check_limit]]
    set_max_transition $eco_slew_target_ps [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set report [sta::redirect_string_end]
    set open [dict create]
    foreach line [split $report \n] {
        if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} continue
        set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
        if {$net eq ""} continue
        dict set open [get_full_name $net] 1
    }
    set kept {}
    foreach net [$chip getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} continue
        if {[dict exists $open [$net getName]]} continue
        $net setDoNotTouch 1
        lappend kept $net
    }
    puts "eco: slew repair of this round on [dict size $open] nets over $eco_slew_target_ps ps or the capacitance limit, [llength $kept] other nets kept from it"
    set failed [catch {repair_design_around_broken_routes} message]
    foreach net $kept { $net setDoNotTouch 0 }
    set_max_transition $slew_limit [current_design]
    if {$failed} { error $message }
}

# In top_full_6 the slew repair stopped at its start on nets whose global
# route it could not turn into a tree (after the hold repair, and also when
# tried before it): "Failed to build tree from global routes for pin
# 'wire50672/Y' and net 'net50660' ...: found route to 1 pins, expected 2"
# (RSZ-0074), after the drivers of slow nets had been swapped to SLVT.
# Neither routing every changed net globally again nor estimating the
# changed nets from placement changed that. A repair run again in the same
# session after such a stop found no net to repair, where one run with the
# two nets kept from it beforehand buffered 84 of 134 (top_full_6's routed
# database, the repair session run alone). So the session stops on the
# error and lists the net, whose name reaches Tcl only through the logger,
# in eco_no_tree_nets.txt; when the stage runs again, the nets listed there
# are kept from the slew repair (set_dont_touch) from the start. A run
# without the error and without the list takes the same steps as before.
set no_tree_file $build/eco_no_tree_nets.txt
set no_tree_nets {}
if {[file exists $no_tree_file]} {
    set channel [open $no_tree_file r]
    foreach name [split [read $channel] \n] {
        if {$name ne "" && [get_nets -quiet $name] ne ""} { lappend no_tree_nets $name }
    }
    close $channel
}

proc repair_design_around_broken_routes {} {
    global no_tree_file no_tree_nets
    foreach name $no_tree_nets { set_dont_touch [get_nets $name] }
    if {[llength $no_tree_nets]} {
        puts "eco: [llength $no_tree_nets] nets without a tree from their global route kept from the slew repair: $no_tree_nets"
    }
    utl::teeStringBegin
    set failed [catch {repair_design} message]
    set output [utl::teeStringEnd]
    if {$failed} {
        if {[regexp {Failed to build tree from global routes for pin '[^']*' and net '([^']+)'} $output -> name]} {
            set channel [open $no_tree_file a]
            puts $channel $name
            close $channel
            error "eco: net $name has no tree from its global route (RSZ-0074); it is listed in $no_tree_file and kept from the slew repair when the stage runs again"
        }
        error $message
    }
    foreach name $no_tree_nets { unset_dont_touch [get_nets $name] }
}

# A block may ask more hold margin at some clock pins than the global
# margin (eco_hold_pin_uncertainty_ps: pin pattern and hold uncertainty in
# ps, in place of the SDC's at those pins), where the nets that the repair
# adds read slower on their global-route estimate than once extracted. It
# holds for the hold repairs and is taken off before the reports. The
# timer reads a pin's setup uncertainty as zero once the pin has a hold
# uncertainty of its own, and the reverse, so each pattern here needs a
# setup value in eco_setup_pin_uncertainty_ps, or the hold repair's setup
# margin would be judged without the SDC's setup uncertainty at those pins.
set hold_pins {}
if {[info exists eco_hold_pin_uncertainty_ps]} {
    dict for {pattern value} $eco_hold_pin_uncertainty_ps {
        if {![info exists eco_setup_pin_uncertainty_ps]
            || ![dict exists $eco_setup_pin_uncertainty_ps $pattern]} {
            error "eco: hold uncertainty at $pattern without a setup uncertainty there (eco_setup_pin_uncertainty_ps)"
        }
        set pins [get_pins $pattern]
        set_clock_uncertainty -hold $value $pins
        lappend hold_pins $pins
        puts "eco: hold uncertainty $value ps at [llength $pins] pins $pattern"
    }
}
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $eco_hold_target_ps} {
    repair_timing -hold -setup_margin $eco_setup_margin_ps -hold_margin $eco_hold_margin_ps \
        -max_buffer_percent 5
}

# The slew repair follows the hold repair, and hold is repaired again when
# the slew repair left it under the target: in top_full_5 the slew repair
# took hold from +10.0 to -20.1 ps on one input of tile 8, which missed by
# 30.9 ps once extracted. The tile's slew repair leaves hold at +10.0 ps
# (tile_full_5), so the tile does not repair hold a second time.
slew_repair
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $eco_hold_target_ps} {
    puts [format "eco: hold %.1f ps after the slew repair, repaired again" \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    repair_timing -hold -setup_margin $eco_setup_margin_ps -hold_margin $eco_hold_margin_ps \
        -max_buffer_percent 5
}
foreach pins $hold_pins {
    unset_clock_uncertainty -hold $pins
}
if {[llength $setup_pins] > 0} {
    puts [format "eco: setup %.1f ps with the pin uncertainty after the slew and hold repairs" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    repair_timing -setup -setup_margin $eco_setup_margin_ps -sequence vt_swap -repair_tns 100
    foreach pins $setup_pins {
        unset_clock_uncertainty -setup $pins
    }
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Only new and resized cells are legalized. The others, Vt swaps included,
# are locked for detailed_placement and given back their status afterwards.
set locked {}
foreach inst [$chip getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 1] eq [footprint [$inst getMaster]]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
regroup_fences
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# ----------------------------------------------------------------------------
# Nets routed again
# ----------------------------------------------------------------------------

# A net is routed again when a cell on it is new, resized or moved, or when
# its pins changed without that (swapped inputs, a cloned driver). Its old
# wire would otherwise stay on pins it has lost, or miss the ones it has
# gained.
set cells_after [cell_state]
set nets [dict create]
set placed {}
set added 0
set moved 0
set swapped 0
set removed 0
dict for {name state} $cells_after {
    lassign $state master shape location orient pins
    if {![dict exists $cells_before $name]} {
        incr added
        lappend placed $name
        dict for {pin net} $pins { dict set nets $net 1 }
        continue
    }
    lassign [dict get $cells_before $name] old_master old_shape old_location old_orient old_pins
    set changed [expr {$shape ne $old_shape || $location ne $old_location || $orient ne $old_orient}]
    if {$changed} {
        incr moved
        lappend placed $name
    } elseif {$master ne $old_master} {
        incr swapped
    }
    dict for {pin net} [dict merge $old_pins $pins] {
        set old_net [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : ""}]
        set new_net [expr {[dict exists $pins $pin] ? [dict get $pins $pin] : ""}]
        if {$changed || $old_net ne $new_net} {
            foreach net [list $old_net $new_net] {
                if {$net ne ""} { dict set nets $net 1 }
            }
        }
    }
}
dict for {name state} $cells_before {
    if {[dict exists $cells_after $name]} continue
    incr removed
    dict for {pin net} [lindex $state 4] { dict set nets $net 1 }
}
set changed_nets [dict size $nets]

# Signal wiring on M1 and M2 over a new or moved cell would block the access
# to its pins, and the first routing pass keeps routed nets as they are. Such
# nets are routed again as well. Clock nets keep their wiring.
set halo [expr {2 * [[[ord::get_db_tech] findLayer M2] getPitch]}]
set bin [expr {10 * [$chip getDbUnitsPerMicron]}]
set areas [dict create]
foreach name $placed {
    set box [[$chip findInst $name] getBBox]
    set area [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                   [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    lassign $area x0 y0 x1 y1
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
            dict lappend areas $bx,$by $area
        }
    }
}

# The repair has already destroyed the wiring of some nets, so the shapes
# are read from the database that this session started from.
set source_db [odb::dbDatabase_create]
odb::read_db $source_db $build/5_2_eco_placed.odb
set source [[$source_db getChip] getBlock]
set covering 0
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net [$source getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[dict exists $nets [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set hit 0
    $paths begin $wire
    while {!$hit && [$paths getNextPath $path]} {
        while {!$hit && [$paths getNextShape $piece]} {
            set shape [odb::dbWirePathShape_shape_get $piece]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set layer [[$via getBottomLayer] getName]
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            if {$layer ni {M1 M2}} continue
            set box [$shape getBox]
            set sx0 [$box xMin]
            set sy0 [$box yMin]
            set sx1 [$box xMax]
            set sy1 [$box yMax]
            for {set bx [expr {$sx0 / $bin}]} {!$hit && $bx <= $sx1 / $bin} {incr bx} {
                for {set by [expr {$sy0 / $bin}]} {!$hit && $by <= $sy1 / $bin} {incr by} {
                    if {![dict exists $areas $bx,$by]} continue
                    foreach area [dict get $areas $bx,$by] {
                        lassign $area x0 y0 x1 y1
                        if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
                            set hit 1
                            break
                        }
                    }
                }
            }
        }
    }
    if {$hit} {
        dict set nets [$net getName] 1
        incr covering
    }
}

# Nets that an earlier attempt of this round stopped on with DRT-1231 (a pin
# without access point) are routed again too. The router then reported
# nets that no change had touched.
set no_access_file $build/eco_no_access_nets.txt
set no_access 0
if {[file exists $no_access_file]} {
    set channel [open $no_access_file r]
    foreach name [split [read $channel] \n] {
        if {$name ne "" && ![dict exists $nets $name]} {
            dict set nets $name 1
            incr no_access
        }
    }
    close $channel
}

proc destroy_wires {block names} {
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

set rerouted [destroy_wires $chip [dict keys $nets]]
puts "eco: $added cells added, $moved resized or moved, $swapped Vt swaps, $removed removed"
puts "eco: $rerouted nets routed again: $changed_nets changed, $covering over new cells, $no_access without pin access before"

global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt

# The global router destroys the wiring of each net that it marks dirty, and
# a Vt swap marks every net on the cell. Nets that are not routed again get
# their wiring back from the database that this session started from.
set restored 0
foreach net [$chip getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[dict exists $nets [$net getName]]} continue
    set original [$source findNet [$net getName]]
    if {$original eq "NULL" || [$original getWire] eq "NULL"} continue
    [odb::dbWire_create $net] append [$original getWire]
    incr restored
}
odb::dbDatabase_destroy $source_db
puts "eco: $restored nets on Vt-swapped cells keep their wiring"

set unrouted {}
foreach net [$chip getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
    }
}
puts "eco: [llength $unrouted] signal nets without wiring go to the router"
report_stage eco_repair

# ----------------------------------------------------------------------------
# Hand-over to the detailed route
# ----------------------------------------------------------------------------

# The detailed route runs in a session of its own (eco_drt.tcl), which reads
# this database with its guides and carries neither the timing graph, the
# parasitics of both corners nor the resizer. In top_full_3 the router held
# 9.6 GB before its first pass in this session against 3.8 GB in the route
# stage, and the stage was stopped for lack of memory at 49 GB.
file delete -force $build/5_2_eco_repaired.odb
set channel [open $build/reports/eco_repair.metrics w]
foreach {name value} [list eco_added $added eco_moved $moved eco_vt_swaps $swapped eco_removed $removed \
                          eco_nets $rerouted eco_unrouted [llength $unrouted]] {
    puts $channel [format "%-16s %s" $name $value]
}
close $channel
write_db $build/5_2_eco_repaired.odb
