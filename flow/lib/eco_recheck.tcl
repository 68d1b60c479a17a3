# ----------------------------------------------------------------------------
# eco_recheck.tcl: last step of the ECO when only Recheck markers are left
# ----------------------------------------------------------------------------

# The router's connectivity check trims a net's redundant pieces, such as
# the second end of a loop through a pin's own M2 bar, and leaves a
# "Recheck" marker on each trimmed piece, since the trim was not checked
# against the design rules again. A net that the router keeps routing into
# the same loop gets such markers after every pass. In top_full_3 three
# scan-enable nets of 52 to 79 pins did so at the pins' M2 bars of SDFHx1
# registers.
#
# This step runs after eco_fix.tcl when all markers it left are Recheck
# markers. It runs the router's own rule check over the whole database that
# the session wrote, and looks for markers within eco_recheck_margin_um of
# each net's Recheck markers (ASAP7's spacing rules reach less than 0.1 um).
# The stage result is that database when there is none; any other marker
# type in the session's report, any marker found near a Recheck marker, or
# a check that writes no report fails the stage.

source flow/lib/common.tcl

if {![info exists eco_recheck_margin_um]} { set eco_recheck_margin_um 1.0 }

load_stage $build/5_2_eco_drc.odb
set chip [ord::get_db_block]
set dbu [$chip getDbUnitsPerMicron]
set margin [expr {round($eco_recheck_margin_um * $dbu)}]

# Markers of the last session: type, net and box of each
set boxes [dict create]
set per_net [dict create]
set count 0
set channel [open $build/reports/eco_drc.rpt r]
set type ""
set nets {}
foreach line [split [read $channel] \n] {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
        set type [string trim $type]
        set nets {}
        continue
    }
    if {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
        set nets {}
        foreach source $sources {
            if {[regexp {^net:(\S+)$} $source -> name]} { lappend nets $name }
        }
        continue
    }
    if {[regexp {^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
        incr count
        if {$type ne "Recheck"} {
            error "eco: a $type marker on $layer is left, which this step does not judge"
        }
        if {[llength $nets] != 1} {
            error "eco: a Recheck marker without exactly one net ($nets)"
        }
        set name [lindex $nets 0]
        set box [list [expr {round($x0 * $dbu) - $margin}] [expr {round($y0 * $dbu) - $margin}] \
                      [expr {round($x1 * $dbu) + $margin}] [expr {round($y1 * $dbu) + $margin}]]
        if {[dict exists $boxes $name]} {
            lassign [dict get $boxes $name] a0 b0 a1 b1
            lassign $box c0 d0 c1 d1
            set box [list [expr {min($a0, $c0)}] [expr {min($b0, $d0)}] [expr {max($a1, $c1)}] [expr {max($b1, $d1)}]]
        }
        dict set boxes $name $box
        dict incr per_net $name
        continue
    }
    if {[string trim $line] ne "" && ![string match "*srcs:*" $line]} {
        error "eco: line of $build/reports/eco_drc.rpt not understood: $line"
    }
}
close $channel
if {$count == 0} {
    error "eco: no marker in $build/reports/eco_drc.rpt, so there is nothing for this step to judge"
}

# The router's rule check over the whole block. A check over a small box
# reported a marker at the box's edge on the routed database before the ECO,
# and missed it in a box around it, so the whole block is checked. Markers
# away from the Recheck markers are listed but not judged here: the sign-off
# command's routing check judges the whole layout, without the checker's
# false markers at its tiles' edges.
set report $build/reports/eco_recheck.rpt
file delete -force $report
drt::check_drc_cmd $report 0 0 0 0 eco_recheck
if {![file exists $report]} {
    error "eco: the router's rule check wrote no report"
}
set found 0
set elsewhere 0
set channel [open $report r]
set text [read $channel]
close $channel
foreach {match x0 y0 x1 y1 layer} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
    set near ""
    dict for {name box} $boxes {
        lassign $box a0 b0 a1 b1
        if {round($x0 * $dbu) <= $a1 && round($x1 * $dbu) >= $a0 && round($y0 * $dbu) <= $b1 && round($y1 * $dbu) >= $b0} {
            set near $name
            break
        }
    }
    if {$near ne ""} {
        incr found
        puts "eco: rule check marker at ($x0, $y0) - ($x1, $y1) on $layer, near the Recheck markers of $near"
    } else {
        incr elsewhere
    }
}
if {[regexp -all -line {^violation type:} $text] != $found + $elsewhere} {
    error "eco: $report has markers without a box that this step reads"
}
dict for {name box} $boxes {
    puts [format "eco: %s, %d Recheck markers within %.3f %.3f %.3f %.3f" \
        $name [dict get $per_net $name] {*}[lmap value $box {expr {$value / double($dbu)}}]]
}
puts "eco: the rule check found $found markers near the Recheck markers and $elsewhere elsewhere"

set channel [open $build/reports/eco.metrics a]
puts $channel [format "%-16s %s" recheck_markers $count]
puts $channel [format "%-16s %s" recheck_drc $found]
puts $channel [format "%-16s %s" recheck_elsewhere $elsewhere]
close $channel
puts "metric recheck_markers  $count"
puts "metric recheck_drc      $found"
puts "metric recheck_elsewhere $elsewhere"

if {$found > 0} {
    error "eco: the rule check found $found markers near the Recheck markers, see $report"
}
file rename -force $build/5_2_eco_drc.odb $build/5_2_eco.odb
file delete -force $build/eco_no_access_nets.txt
puts "eco: the $count Recheck markers are clean under the rule check, and the database is the stage result"
