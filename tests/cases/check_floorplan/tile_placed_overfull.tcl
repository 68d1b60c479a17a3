# ----------------------------------------------------------------------------
# tile_placed_overfull.tcl: placed tile with 3% of its core added as cells
# ----------------------------------------------------------------------------

# Unplaced BUFx24 cells whose area is 3% of the core are added to the
# placed tile, so its utilization is about 61%. Given as the placed
# database, it must fail utilization; given as the database under check
# beside the true placed one, it must not.
read_db build/ledger_tile/3_place.odb

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set goal   [expr {0.03 * [[$block getCoreArea] area]}]
set area   [expr {double([$master getWidth]) * [$master getHeight]}]
set count  [expr {int(ceil($goal / $area))}]
for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create $block $master overfull_$index
}
puts "tile_placed_overfull: $count cells of [$master getName] added"

file mkdir build/checks
write_db build/checks/check_floorplan_overfull.odb
