# ----------------------------------------------------------------------------
# eco_recheck.tcl: last step of the ECO when the router leaves markers
# ----------------------------------------------------------------------------

# The router's connectivity check trims a net's redundant pieces, such as
# the second end of a loop through a pin's own M2 bar, and leaves a
# "Recheck" marker on each trimmed piece, since the trim was not checked
# against the design rules again. A net that the router keeps routing into
# the same loop gets such markers after every pass. In top_full_3 three
# scan-enable nets of 52 to 79 pins did so at the pins' M2 bars of SDFHx1
# registers.
#
# The router's passes also judge each worker's region on its own. In a
# second session on top_full_6's ECO database, which gave the five nets at
# the first session's markers their routed wiring back and so cleared
# those markers, the pass over the whole block reported seven Metal
# Spacing markers between clock nets and VDD or VSS on M1 and M2 that no
# earlier session had reported and that no later pass moved; the clock
# nets had not been changed by the ECO.
#
# This step runs after eco_fix.tcl when markers are left, of any type. It
# runs the router's own rule check over the whole database that the
# session wrote, and looks for markers within eco_recheck_margin_um of each
# of the session's markers (ASAP7's spacing rules reach less than 0.1 um).
# The stage result is that database when there is none; any marker found
# near one of the session's markers, or a check that writes no report,
# fails the stage. The session's markers stay listed in eco_drc.rpt and
# are counted in eco.metrics.

source flow/lib/common.tcl

if {![info exists eco_recheck_margin_um]} { set eco_recheck_margin_um 1.0 }

load_stage $build/5_2_eco_drc.odb
set chip [ord::get_db_block]
set dbu [$chip getDbUnitsPerMicron]
set margin [expr {round($eco_recheck_margin_um * $dbu)}]

# Markers of the last session: type, nets and box of each
set markers {}
set per_type [dict create]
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
        foreach source [regexp -all -inline {\S+} $sources] {
            if {[regexp {^net:(\S+)$} $source -> name]} { lappend nets $name }
        }
        continue
    }
    if {[regexp {^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
        if {$type eq ""} { error "eco: a marker box before any violation type in eco_drc.rpt" }
        set box [list [expr {round($x0 * $dbu) - $margin}] [expr {round($y0 * $dbu) - $margin}] \
                      [expr {round($x1 * $dbu) + $margin}] [expr {round($y1 * $dbu) + $margin}]]
        lappend markers [list $type $nets $layer $x0 $y0 $box]
        dict incr per_type $type
        continue
    }
    if {[string trim $line] ne ""} {
        error "eco: line of $build/reports/eco_drc.rpt not understood: $line"
    }
}
close $channel
set count [llength $markers]
if {$count == 0} {
    error "eco: no marker in $build/reports/eco_drc.rpt, so there is nothing for this step to judge"
}
set recheck_count [expr {[dict exists $per_type Recheck] ? [dict get $per_type Recheck] : 0}]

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
    foreach marker $markers {
        lassign [lindex $marker 5] a0 b0 a1 b1
        if {round($x0 * $dbu) <= $a1 && round($x1 * $dbu) >= $a0 && round($y0 * $dbu) <= $b1 && round($y1 * $dbu) >= $b0} {
            set near $marker
            break
        }
    }
    if {$near ne ""} {
        incr found
        lassign $near near_type near_nets near_layer near_x near_y
        puts "eco: rule check marker at ($x0, $y0) - ($x1, $y1) on $layer, near the $near_type marker of [join $near_nets ,] at ($near_x, $near_y) on $near_layer"
    } else {
        incr elsewhere
    }
}
if {[regexp -all -line {^violation type:} $text] != $found + $elsewhere} {
    error "eco: $report has markers without a box that this step reads"
}
foreach marker $markers {
    lassign $marker type nets layer x0 y0
    puts "eco: session marker $type of [join $nets ,] at ($x0, $y0) on $layer"
}
puts "eco: the rule check found $found markers near the session's $count markers and $elsewhere elsewhere"

set channel [open $build/reports/eco.metrics a]
puts $channel [format "%-16s %s" recheck_markers $recheck_count]
puts $channel [format "%-16s %s" session_markers $count]
puts $channel [format "%-16s %s" recheck_drc $found]
puts $channel [format "%-16s %s" recheck_elsewhere $elsewhere]
close $channel
puts "metric recheck_markers  $recheck_count"
puts "metric session_markers  $count"
puts "metric recheck_drc      $found"
puts "metric recheck_elsewhere $elsewhere"

if {$found > 0} {
    error "eco: the rule check found $found markers near the session's markers, see $report"
}
file rename -force $build/5_2_eco_drc.odb $build/5_2_eco.odb
file delete -force $build/eco_no_access_nets.txt
puts "eco: the session's $count markers ([join [dict keys $per_type] {, }]) are clean under the rule check, and the database is the stage result"
