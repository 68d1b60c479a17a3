# ----------------------------------------------------------------------------
# abstract.tcl: ledger_bvh abstract with the M6 corridors open
# ----------------------------------------------------------------------------

# Sourced by flow/lib/views.tcl for VIEW=lef, with the final database read
# and chip, dbu, views and design_top set.

set corridor_layer [[ord::get_db_tech] findLayer M6]

proc overlaps_corridor {y0 y1} {
    global corridors
    foreach band $corridors {
        lassign $band low high
        if {$y0 < $high && $y1 > $low} { return 1 }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Corridor bands
# ----------------------------------------------------------------------------

# The floorplan marks each tile row's corridor with an M6 blockage across
# the die. write_abstract_lef would turn the blockages into obstructions, so
# they are taken out after their bands are noted.
set corridors {}
foreach obstruction [$chip getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $corridor_layer} continue
    lappend corridors [list [$box yMin] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
}
if {[llength $corridors] != 2} {
    error "abstract: expected one M6 corridor blockage per tile row, found [llength $corridors]"
}

# ----------------------------------------------------------------------------
# Top-level metal in the corridors
# ----------------------------------------------------------------------------

# Signal shapes name their block via by getVia, supply boxes by
# getBlockVia. A via counts on M6 when M6 is its top or bottom layer.
proc on_corridor_layer {kind shape} {
    global corridor_layer
    if {![$shape isVia]} { return [expr {[$shape getTechLayer] eq $corridor_layer}] }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [expr {$kind eq "signal" ? [$shape getVia] : [$shape getBlockVia]}]
    }
    return [expr {$corridor_layer in [list [$via getBottomLayer] [$via getTopLayer]]}]
}

# Signal wires and vias, supply shapes and pins of the top on M6 must stay
# out of both bands. The tiles' own M6 ends at the corridor, which the
# floorplan checks on the tile view.
set intruders {}
set paths  [odb::dbWirePathItr]
set path   [odb::dbWirePath]
set pshape [odb::dbWirePathShape]
foreach net [$chip getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $pshape]} {
                set shape [$pshape cget -shape]
                if {[on_corridor_layer signal $shape] && [overlaps_corridor [$shape yMin] [$shape yMax]]} {
                    lappend intruders [$net getName]
                }
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[on_corridor_layer supply $box] && [overlaps_corridor [$box yMin] [$box yMax]]} {
                lappend intruders [$net getName]
            }
        }
    }
}
foreach term [$chip getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] ne $corridor_layer} continue
            if {[overlaps_corridor [$box yMin] [$box yMax]]} { lappend intruders [$term getName] }
        }
    }
}
if {[llength $intruders]} {
    set intruders [lsort -unique $intruders]
    error "abstract: [llength $intruders] nets of the top have M6 in a corridor, first [lindex $intruders 0]"
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

set abstract $views/$design_top.lef
write_abstract_lef $abstract

set channel [open $abstract r]
set text [read $channel]
close $channel

foreach net {VDD VSS} {
    if {![regexp "PIN $net\\s+DIRECTION INOUT ;\\s+USE (POWER|GROUND) ;" $text]} {
        error "abstract: no supply pin $net in $abstract"
    }
}

# The tiles' M6 obstructions end at the corridor edge, so with the
# blockages gone no M6 obstruction of the abstract may reach into a band.
set bands {}
foreach band $corridors {
    lappend bands [lmap value $band {expr {$value / double($dbu)}}]
}
set first [string first "\n  OBS\n" $text]
set last  [string first "\n  END\n" $text $first]
if {$first < 0 || $last < 0} { error "abstract: no OBS section in $abstract" }

set layer ""
set inside 0
foreach line [split [string range $text $first $last] \n] {
    regexp {LAYER (\S+) ;} $line -> layer
    if {$layer eq "M6" && [regexp {RECT\s+\S+\s+(\S+)\s+\S+\s+(\S+)} $line -> y0 y1]} {
        foreach band $bands {
            lassign $band low high
            if {$y0 < $high - 0.0005 && $y1 > $low + 0.0005} { incr inside }
        }
    }
}
if {$inside} { error "abstract: $inside M6 obstructions reach into a corridor" }

foreach band $bands {
    puts [format "views: M6 open from %.3f to %.3f um in %s" {*}$band $abstract]
}
