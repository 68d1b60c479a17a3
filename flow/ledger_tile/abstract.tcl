# ----------------------------------------------------------------------------
# abstract.tcl: ledger_tile abstract with whole-tile obstructions
# ----------------------------------------------------------------------------

# Sourced for the abstract with the tile's database read and chip, dbu,
# views and design_top set. The top sees the tile as solid metal on M1 to
# M4, on M5 above the pins of the south edge, and on M6 up to the corridor,
# so the abstract is the same at every stage of the tile.

set die    [$chip getDieArea]
set width  [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

set corridor_y $height
foreach blockage [$chip getObstructions] {
    set box [$blockage getBBox]
    if {[[$box getTechLayer] getName] eq "M6"} {
        set corridor_y [expr {min($corridor_y, [$box yMin] / double($dbu))}]
    }
}
if {$corridor_y >= $height} {
    error "abstract: no M6 corridor blockage in the tile"
}

set pin_depth 0.0
foreach term [$chip getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set pin_depth [expr {max($pin_depth, [$box yMax] / double($dbu))}]
        }
    }
}

set obstruction "  OBS\n"
foreach layer {M1 M2 M3 M4} {
    append obstruction [format "    LAYER %s ;\n      RECT 0 0 %.3f %.3f ;\n" $layer $width $height]
}
append obstruction [format "    LAYER M5 ;\n      RECT 0 %.3f %.3f %.3f ;\n" [expr {$pin_depth + 0.1}] $width $height]
append obstruction [format "    LAYER M6 ;\n      RECT 0 0 %.3f %.3f ;\n" $width $corridor_y]
append obstruction "  END\n"

set abstract $views/$design_top.lef
write_abstract_lef $abstract
set channel [open $abstract r]
set text [read $channel]
close $channel
if {![regsub {  OBS\n.*?\n  END\n} $text $obstruction text]} {
    error "abstract: no OBS section in the written abstract"
}
foreach net {VDD VSS} {
    if {![regexp "PIN $net\\s+DIRECTION INOUT ;\\s+USE (POWER|GROUND) ;" $text]} {
        error "abstract: no supply pin $net in $abstract"
    }
}
set channel [open $abstract w]
puts -nonewline $channel $text
close $channel
puts [format "abstract: %.3f x %.3f um, M6 free above %.3f um, pins %.3f um deep" $width $height $corridor_y $pin_depth]
