# ----------------------------------------------------------------------------
# top_wide_channel.tcl: placed top with one 12 um tile channel
# ----------------------------------------------------------------------------

# The westmost tile of the north row moves west until 12 um separate it from
# its neighbour, so check_floorplan must fail channels.
read_db build/ledger_bvh/3_place.odb

set chip  [ord::get_db_block]
set tiles {}
foreach inst [$chip getInsts] {
    if {[[$inst getMaster] getName] eq "ledger_tile" && [$inst getOrient] eq "R0"} {
        lappend tiles [list [[$inst getBBox] xMin] $inst]
    }
}
set tiles [lsort -integer -index 0 $tiles]
set first [lindex $tiles 0 1]
set next  [lindex $tiles 1 1]

set width [expr {[[$first getBBox] xMax] - [[$first getBBox] xMin]}]
set x     [expr {[[$next getBBox] xMin] - [ord::microns_to_dbu 12.0] - $width}]
lassign [$first getLocation] x0 y0
$first setPlacementStatus PLACED
$first setLocation [expr {$x0 + $x - [[$first getBBox] xMin]}] $y0
puts "top_wide_channel: [$first getName] moved to x = [ord::dbu_to_microns [[$first getBBox] xMin]] um"

file mkdir build/checks
write_db build/checks/check_floorplan_channel.odb
