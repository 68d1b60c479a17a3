#!/bin/bash
# ----------------------------------------------------------------------------
# eco_stage.sh: the sessions of the ECO stage, in rounds
# ----------------------------------------------------------------------------
# flow/lib/eco_stage.sh BUILD "OPENROAD COMMAND" MALLOC_ARENAS
#
# One round takes a routed database (ECO_INPUT, a name under BUILD without
# .odb) to 5_2_eco.odb:
#   eco.tcl          extraction of the input and the repair decision
#   eco_route.tcl    the repair session, run again (at most eight times)
#                    while it lists a new net without a global-route tree
#   eco_drt.tcl      detailed route, fill and extraction of the changes
#   eco_fix.tcl      second router session, when markers are left
#   eco_recheck.tcl  the router's rule check, when markers are left after it
#   eco_reroute.tcl  a whole-block detailed route, when the rule check finds
#                    markers near those of the second session
#
# A block may ask for more rounds (eco_rounds in its setup.tcl, 1 when not
# set). A later round starts from the result of the round before, renamed
# 5_2_eco_<n>.odb with its SPEF, reports and logs, and runs only while the
# round before left setup or hold slack under zero or pins over the slew
# or capacitance limit on its extraction. When a later round fails, the
# stage result is the last round that ended, the failure is printed and
# counted in eco.metrics (eco_round_failed), and the stage ends without
# error, so that the run goes on to finish with that round's result.

set -u -o pipefail
build=$1
openroad=$2
arenas=$3

rounds=$(tclsh <<< "source flow/$BLOCK/setup.tcl; puts [expr {[info exists eco_rounds] ? \$eco_rounds : 1}]")

# Repair, route, and when markers are left the second router session and
# the rule check. Returns non-zero when they did not end with 5_2_eco.odb.
route_round() {
    local try listed access
    for try in 1 2 3 4 5 6 7 8; do
        listed=$(cat $build/eco_no_tree_nets.txt 2>/dev/null | wc -l)
        $openroad -log $build/logs/eco_route.log flow/lib/eco_route.tcl > /dev/null && break
        if [ $try -lt 8 ] && [ $(cat $build/eco_no_tree_nets.txt 2>/dev/null | wc -l) -gt $listed ]; then
            echo "eco: repair session stopped on a net without a global-route tree, run again"
        else
            tail -n 20 $build/logs/eco_route.log; return 1
        fi
    done
    access=$(cat $build/eco_no_access_nets.txt 2>/dev/null | wc -l)
    MALLOC_ARENA_MAX=$arenas $openroad -log $build/logs/eco_drt.log flow/lib/eco_drt.tcl > /dev/null \
        || [ -f $build/5_2_eco_drc.odb ] \
        || { tail -n 20 $build/logs/eco_drt.log; return 1; }
    # A first router pass stopped by DRT-1231 leaves nets partly wired.
    if ! grep -q "^eco: .* markers after pass" $build/logs/eco_drt.log \
        && [ $(cat $build/eco_no_access_nets.txt 2>/dev/null | wc -l) -gt $access ]; then
        grep "stopped with DRT-1231" $build/logs/eco_drt.log
        return 1
    fi
    if [ -f $build/5_2_eco_drc.odb ]; then
        tail -n 3 $build/logs/eco_drt.log
        MALLOC_ARENA_MAX=$arenas $openroad -log $build/logs/eco_fix.log flow/lib/eco_fix.tcl > /dev/null \
            || [ -f $build/5_2_eco_drc.odb ] \
            || { tail -n 20 $build/logs/eco_fix.log; return 1; }
    fi
    if [ -f $build/5_2_eco_drc.odb ]; then
        tail -n 3 $build/logs/eco_fix.log
        if ! $openroad -log $build/logs/eco_recheck.log flow/lib/eco_recheck.tcl > /dev/null; then
            tail -n 20 $build/logs/eco_recheck.log
            grep -q "^eco: the rule check found [1-9][0-9]* markers near" $build/logs/eco_recheck.log || return 1
            echo "eco: markers stay where the rule check finds them, the whole block is routed again"
            MALLOC_ARENA_MAX=$arenas $openroad -log $build/logs/eco_reroute.log flow/lib/eco_reroute.tcl > /dev/null \
                || { tail -n 20 $build/logs/eco_reroute.log; return 1; }
        fi
    fi
    [ -f $build/5_2_eco.odb ]
}

# One round, from $ECO_INPUT. Returns non-zero when the round did not end
# with 5_2_eco.odb. When a router session stopped on a pin without access
# point (DRT-1231), its net is listed in eco_no_access_nets.txt, and the
# repair and route run again, up to three times, with the listed nets
# routed from scratch by the repair session.
run_round() {
    $openroad -log $build/logs/eco.log flow/lib/eco.tcl > /dev/null \
        || { tail -n 20 $build/logs/eco.log; return 1; }
    [ -f $build/5_2_eco_placed.odb ] || return 0
    local attempt access
    for attempt in 1 2 3; do
        access=$(cat $build/eco_no_access_nets.txt 2>/dev/null | wc -l)
        route_round && return 0
        [ $attempt -lt 3 ] && [ $(cat $build/eco_no_access_nets.txt 2>/dev/null | wc -l) -gt $access ] || return 1
        echo "eco: a router pass stopped on a pin without access point, repair and route again"
        rm -f $build/5_2_eco.odb $build/5_2_eco_drc.odb $build/5_2_eco_drc_first.odb $build/5_2_eco_drc_fix.odb
    done
}

# Whether the round's extraction (reports/eco.metrics) misses a target.
misses() {
    awk '$1 == "wns_ps" && $2 < 0 { miss = 1 }
         $1 == "hold_ps" && $2 < 0 { miss = 1 }
         ($1 == "slew_violations" || $1 == "cap_violations") && $2 > 0 { miss = 1 }
         $1 == "wns_ps" { seen = 1 }
         END { if (!seen) { print "eco: no wns_ps in eco.metrics" > "/dev/stderr"; exit 2 } exit miss ? 0 : 1 }' \
        $build/reports/eco.metrics
}

# Keeps a round's result and records under the round's number.
keep_round() {
    local n=$1 file
    mv $build/5_2_eco.odb $build/5_2_eco_$n.odb
    mv $build/5_2_eco.spef $build/5_2_eco_$n.spef
    for file in $build/reports/eco*.rpt $build/reports/eco*.metrics $build/logs/eco*.log $build/eco_no_tree_nets.txt; do
        [ -f $file ] || continue
        case $file in *_round[0-9]*) continue;; esac
        mv $file ${file%.*}_round$n.${file##*.}
    done
}

# Round 1 from the routed database. With ECO_FIRST_ROUND=n (n > 1, set by
# hand, never by make) the stage starts at round n from the result that
# round n-1 left in the build folder (5_2_eco_<n-1>.odb, its SPEF, reports
# and logs), which is put back as it stood when that round ended; the files
# of round n and later are removed. It serves a change that only later
# rounds see, and the run record says so.
first=${ECO_FIRST_ROUND:-1}
if [ "$first" -eq 1 ]; then
    rm -f $build/5_2_eco_[0-9]*.odb $build/5_2_eco_[0-9]*.spef $build/reports/eco*_round[0-9]* \
        $build/logs/eco*_round[0-9]* $build/eco_no_tree_nets_round[0-9]* $build/eco_no_access_nets.txt
    export ECO_INPUT=5_route
    run_round || exit 1
    round=1
else
    round=$((first - 1))
    for file in $build/5_2_eco_$round.odb $build/5_2_eco_$round.spef $build/reports/eco_round$round.metrics; do
        [ -f $file ] || { echo "eco: $file is missing, round $first cannot start"; exit 1; }
    done
    for ((n = first; n <= 9; n++)); do
        rm -f $build/5_2_eco_$n.odb $build/5_2_eco_$n.spef $build/reports/eco*_round${n}[._]* \
            $build/logs/eco*_round${n}[._]* $build/eco_no_tree_nets_round$n.txt
    done
    rm -f $build/5_2_eco.odb $build/5_2_eco.spef $build/eco_no_tree_nets.txt
    for file in $build/reports/eco*.rpt $build/reports/eco*.metrics $build/logs/eco*.log; do
        case $file in *_round[0-9]*) continue;; esac
        rm -f $file
    done
    mv $build/5_2_eco_$round.odb $build/5_2_eco.odb
    mv $build/5_2_eco_$round.spef $build/5_2_eco.spef
    for file in $build/reports/eco*_round$round.* $build/logs/eco*_round$round.* $build/eco_no_tree_nets_round$round.txt; do
        [ -f $file ] && mv $file ${file/_round$round/}
    done
    echo "eco: round $round's result put back, the stage goes on from it"
fi
while [ $round -lt $rounds ]; do
    misses
    status=$?
    [ $status -eq 2 ] && exit 1
    [ $status -eq 1 ] && { echo "eco: round $round meets every target, no further round"; break; }
    keep_round $round
    next=$((round + 1))
    echo "eco: round $round misses a target on its extraction, round $next starts from its result"
    export ECO_INPUT=5_2_eco_$round
    if run_round; then
        round=$next
        continue
    fi
    echo "eco: round $next failed, the stage result is round $round's database (5_2_eco_$round.odb)"
    for file in $build/reports/eco*.rpt $build/reports/eco*.metrics $build/logs/eco*.log; do
        case $file in *_round[0-9]*) continue;; esac
        mv $file ${file%.*}_round${next}_failed.${file##*.}
    done
    rm -f $build/5_2_eco.odb $build/5_2_eco_drc.odb $build/5_2_eco_drc_first.odb $build/5_2_eco_drc_fix.odb \
        $build/5_2_eco_placed.odb $build/5_2_eco_repaired.odb
    for file in $build/reports/eco*_round$round.* $build/logs/eco*_round$round.*; do
        cp $file ${file/_round$round/}
    done
    cp $build/5_2_eco_$round.spef $build/5_2_eco.spef
    cp $build/5_2_eco_$round.odb $build/5_2_eco.odb
    printf '%-16s %s\n' eco_round_failed $next >> $build/reports/eco.metrics
    break
done
printf '%-16s %s\n' eco_rounds $round >> $build/reports/eco.metrics
echo "eco: stage result from round $round"
