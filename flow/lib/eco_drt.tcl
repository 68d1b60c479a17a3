# ----------------------------------------------------------------------------
# eco_drt.tcl: detailed route, fill and extraction of the ECO
# ----------------------------------------------------------------------------

# The first session routes the database of eco_route.tcl. When it ends with
# markers, eco_fix.tcl runs this script again on the database it left.

source flow/lib/common.tcl
# The ECO's input database, a name under $build: the routed database, or
# the result of the round before when eco_stage.sh runs a later round.
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_route"}]

# eco_fix.tcl sets eco_fix and sources this script for a second session on
# the database that the first one left with markers (see "Open nets" below).
# eco_reroute.tcl sets eco_reroute for a last session that routes every
# signal net again (see "Whole-block route" below).
if {![info exists eco_fix]} { set eco_fix 0 }
if {![info exists eco_reroute]} { set eco_reroute 0 }

# The second session takes the first session's database and report under
# other names, so that a stop before its own routing leaves no
# 5_2_eco_drc.odb and make reports the stop rather than the markers of the
# first session.
set ::clock_tree_built 1
if {$eco_reroute} {
    if {![file exists $build/5_2_eco_drc.odb] || ![file exists $build/reports/eco_drc.rpt]} {
        error "eco: the whole-block route needs 5_2_eco_drc.odb and eco_drc.rpt of the second session"
    }
    file rename -force $build/5_2_eco_drc.odb $build/5_2_eco_drc_fix.odb
    file rename -force $build/reports/eco_drc.rpt $build/reports/eco_drc_before_reroute.rpt
    load_stage $build/5_2_eco_drc_fix.odb
} elseif {$eco_fix} {
    if {![file exists $build/5_2_eco_drc.odb] || ![file exists $build/reports/eco_drc.rpt]} {
        error "eco: the second session needs 5_2_eco_drc.odb and eco_drc.rpt of the first"
    }
    file rename -force $build/5_2_eco_drc.odb $build/5_2_eco_drc_first.odb
    file rename -force $build/reports/eco_drc.rpt $build/reports/eco_drc_before_fix.rpt
    load_stage $build/5_2_eco_drc_first.odb
} else {
    load_stage $build/5_2_eco_repaired.odb
}
set_propagated_clock [all_clocks]
set chip [ord::get_db_block]
file delete -force $build/reports/eco_drc.rpt
set no_access_file $build/eco_no_access_nets.txt

# Counts of the repair, from eco_route.tcl.
set repair_metrics {}
set channel [open $build/reports/eco_repair.metrics r]
foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+)\s+(\S+)$} $line -> name value]} { lappend repair_metrics $name $value }
}
close $channel
foreach name {eco_added eco_moved eco_vt_swaps eco_removed eco_nets} {
    if {![dict exists $repair_metrics $name]} {
        error "eco: $name missing from $build/reports/eco_repair.metrics"
    }
}

# ----------------------------------------------------------------------------
# Detailed route of the changed nets
# ----------------------------------------------------------------------------

# The stock schedule starts with three passes over the whole tile, which
# keep every routed net and take about a quarter of an hour each here. One
# pass with large workers routes the nets without wires, and the later
# passes visit only the workers that hold markers. The costs change from
# pass to pass, since a pass with the same costs and no progress turns into
# one over stubborn tiles, which held up to 19 GB. Arguments of step_dr:
# size, offset, maze iterations, DRC, marker and fixed-shape costs, marker
# decay, ripup mode (3 keeps routed nets, 0 rips up at markers), follow
# guides.
# Worker size, offset and DRC cost of each pass after the first
# (eco_route_passes), and of the last passes (eco_route_near_passes); a
# block may set its own.
if {![info exists eco_route_passes]} {
    set eco_route_passes {
        15 -4   16    7 -2   24    9 -5   32    7  0   48
        11 -3   64    9 -1   96    7 -4  128   13 -6  192
    }
}
if {![info exists eco_route_near_passes]} {
    set eco_route_near_passes {
         9 -3  256   13 -6  384   17 -2  512
    }
}
# ----------------------------------------------------------------------------
# Nets at markers (second session only)
# ----------------------------------------------------------------------------

# In top_full_3 three scan-enable nets of 52 to 79 pins, which the repair had
# sent to the router whole, stayed open after every pass: the router's
# connectivity check left "Recheck" markers on their pieces, and a pass
# that rips up only the net at a marker, or the nets near it, routes the
# same piece again. In top_full_6 the first session ended with five
# markers of other types that every later pass, with or without the nets
# near them, left where they were: end-of-line spacing on M4 between pieces
# of one buffered tile response net, and M3 spacing between a scan-enable
# net and a VSS via stack.
#
# The second session therefore takes every signal net named at a marker of
# the first session, of any type. A net whose pins are the same as in the
# routed database and none of whose cells moved gets the wiring it had
# there back, where it was connected and clean; shapes that now clash with
# the wiring of the ECO are then ordinary markers between two nets, which
# the passes below repair where they are. Any other such net loses its
# wiring and is routed again from its guides by the first pass. Supply nets
# at a marker keep their wiring.
set fix_restored 0
set fix_unrouted 0
if {$eco_fix} {
    remove_fillers
    set marker_nets {}
    set marker_types {}
    set channel [open $build/reports/eco_drc_before_fix.rpt r]
    set type ""
    foreach line [split [read $channel] \n] {
        if {[regexp {^violation type: (.*)$} $line -> type]} {
            set type [string trim $type]
            continue
        }
        # Names keep the backslashes of escaped brackets, as odb stores them,
        # so the sources are split on blanks and not read as a Tcl list.
        if {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
            foreach source [regexp -all -inline {\S+} $sources] {
                if {![regexp {^net:(\S+)$} $source -> name]} continue
                set net [$chip findNet $name]
                if {$net eq "NULL"} { error "eco: net $name at a $type marker not found" }
                if {[$net getSigType] in {POWER GROUND}} continue
                lappend marker_nets $name
                dict lappend marker_types $name $type
            }
        }
    }
    close $channel
    set marker_nets [lsort -unique $marker_nets]
    if {![llength $marker_nets]} {
        error "eco: no signal net at the markers of the first session, see $build/reports/eco_drc_before_fix.rpt"
    }
    set routed_db [odb::dbDatabase_create]
    odb::read_db $routed_db $build/$eco_input.odb
    set routed [[$routed_db getChip] getBlock]
    proc pin_places {net} {
        set places {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend places [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] { lappend places [list PIN [$bterm getName]] }
        return [lsort $places]
    }
    # A net that a pass stopped on with DRT-1231 is routed again, not given
    # its old wiring: on the tile's ECO of 468d12e the old wiring of such a
    # scan-enable net stopped this session's first pass on the same net.
    set no_access_names {}
    if {[file exists $no_access_file]} {
        set channel [open $no_access_file r]
        set no_access_names [regexp -all -inline {\S+} [read $channel]]
        close $channel
    }
    foreach name $marker_nets {
        set net [$chip findNet $name]
        set original [$routed findNet $name]
        set types [join [lsort -unique [dict get $marker_types $name]] ", "]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        if {$name in $no_access_names} {
            incr fix_unrouted
            puts "eco: net $name ($types) stopped a pass without pin access before and is routed again"
        } elseif {$original ne "NULL" && [$original getWire] ne "NULL"
            && [pin_places $net] eq [pin_places $original]} {
            [odb::dbWire_create $net] append [$original getWire]
            incr fix_restored
            puts "eco: net $name ($types) gets its wiring of the routed database back"
        } else {
            incr fix_unrouted
            puts "eco: net $name ($types) has other pins than in the routed database and is routed again"
        }
    }
    odb::dbDatabase_destroy $routed_db
}

# ----------------------------------------------------------------------------
# Whole-block route (last session only)
# ----------------------------------------------------------------------------

# On the tile's ECO of 468d12e with 15 um clock clusters, the second session
# ended with two Metal Spacing markers between M3 ends of signal nets and the
# M3 pads of VSS via stacks (14 nm where the rule asks 18 nm), which the
# rule check found again. One net was a scan-enable net whose pins the
# repair had changed, so it had no routed wiring to take back, and the
# marker passes, with and without the nets near the markers, left both.
# The route stage's own detailed route of the same tile ended with no
# marker. This session therefore destroys the wiring of every signal net and
# routes the block again from the guides kept in the database, as the route
# stage does; it is the stage result only when it ends with no marker.
set reroute_nets 0
if {$eco_reroute} {
    remove_fillers
    foreach net [$chip getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        odb::dbWire_destroy $wire
        incr reroute_nets
    }
    puts "eco: wiring of $reroute_nets signal nets destroyed, the whole block is routed again"
    detailed_route -droute_end_iter $route_end_iteration -verbose 1 \
        -output_drc $build/reports/eco_drc.rpt
    set markers 0
    set channel [open $build/reports/eco_drc.rpt r]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type:*" [string trim $line]]} { incr markers }
    }
    close $channel
    puts "eco: $markers markers after the whole-block route"
} else {

# A marker pass starts from the markers that the router already knows, and
# a new session knows none: in the second session a first marker pass ended
# at once with 0 markers and so proved nothing. Both sessions therefore
# start with a pass over the whole block, which routes the nets without
# wiring and checks every worker's region.
set passes [list {21 0 3 8 0 8 0.95 3 1}]
foreach {size offset cost} $eco_route_passes {
    lappend passes [list $size $offset 8 $cost [expr {2 * $cost}] [expr {8 * $cost}] 0.95 0 0]
}

# A marker between a rerouted net and a power via stack can outlast every
# marker-only pass, since only the net at the marker is ripped up and it
# takes the same track again. The last passes rip up the nets near the
# markers as well.
foreach {size offset cost} $eco_route_near_passes {
    lappend passes [list $size $offset 8 $cost [expr {2 * $cost}] [expr {8 * $cost}] 0.95 2 0]
}

# A pass can stop with DRT-1231 (a pin without access point) on a net that
# no change touched, where a worker's edge separates the net's via on the
# pin from the pin's access points. The workers of that batch keep their
# wiring, the net is listed in eco_no_access_nets.txt, and the next pass,
# on other worker edges, goes on. The repair session, run again by
# eco_stage.sh, destroys its wiring before routing.
proc no_access_nets {block output} {
    set names {}
    foreach {match pin_name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output] {
        if {[regexp {^PIN/(.*)$} $pin_name -> port]} {
            set term [$block findBTerm $port]
        } else {
            set term [$block findITerm $pin_name]
        }
        if {$term ne "NULL" && [$term getNet] ne "NULL"} {
            lappend names [[$term getNet] getName]
        }
    }
    return [lsort -unique $names]
}

# The stage is clean when its last pass ran to the end with no marker. A
# second detailed_route in the same session kept the wiring of the nets at
# markers although it had been destroyed, so there is one round. A stop in
# the first pass leaves nets partly wired, and eco_stage.sh then runs the
# repair and route sessions again.
detailed_route -single_step_dr -verbose 1 -output_drc $build/reports/eco_drc.rpt
set complete 0
foreach step $passes {
    if {$complete && [detailed_route_num_drvs] == 0} break
    utl::teeStringBegin
    set failed [catch {drt::step_dr {*}$step} message]
    set output [utl::teeStringEnd]
    if {$failed} {
        set names [no_access_nets $chip $output]
        if {![llength $names]} { error $message }
        set channel [open $no_access_file a]
        puts $channel [join $names \n]
        close $channel
        puts "eco: pass [join $step] stopped with DRT-1231 on [join $names]"
        if {$step eq [lindex $passes 0]} break
        set complete 0
    } else {
        set complete 1
        puts "eco: [detailed_route_num_drvs] markers after pass [join $step]"
    }
}
drt::step_end
set markers [expr {$complete ? [detailed_route_num_drvs] : max(1, [detailed_route_num_drvs])}]
}

filler_placement $route_fill_cells
global_connect
check_supplies
check_placement -verbose

# The database is written ahead of extraction, which would drop the
# router's patches. A database with markers is kept under another name, so
# that make never takes it for a finished stage.
if {$markers > 0} {
    write_db $build/5_2_eco_drc.odb
} else {
    write_db $build/5_2_eco.odb
    file delete -force $no_access_file
}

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

set slew_violations [sta::max_slew_violation_count]
set cap_violations  [sta::max_capacitance_violation_count]
set channel [open $build/reports/eco.metrics a]
foreach {name value} [concat [dict filter $repair_metrics key eco_added eco_moved eco_vt_swaps eco_removed eco_nets] \
                          [list slew_violations $slew_violations cap_violations $cap_violations \
                          drc_markers $markers eco_fix $eco_fix eco_fix_restored $fix_restored \
                          eco_fix_unrouted $fix_unrouted eco_reroute $eco_reroute \
                          eco_reroute_nets $reroute_nets]] {
    puts $channel [format "%-16s %s" $name $value]
    puts [format "metric %-16s %s" $name $value]
}
close $channel

if {$markers > 0} {
    error "eco: $markers DRC markers left by the detailed router, see $build/reports/eco_drc.rpt"
}
