# ----------------------------------------------------------------------------
# top_m6_in_corridor.tcl: placed top with an M6 strap in a corridor
# ----------------------------------------------------------------------------

# A VDD strap on M6 crosses the south corridor under tile 6, so the
# abstract script must stop before it writes the abstract.
read_db build/ledger_bvh/3_place.odb

set chip       [ord::get_db_block]
set dbu        [$chip getDbUnitsPerMicron]
set views      build/ledger_bvh/reports
set design_top ledger_bvh_corridor_case

set swire [odb::dbSWire_create [$chip findNet VDD] ROUTED]
odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M6] \
    [expr {10 * $dbu}] [expr {10 * $dbu}] [expr {100 * $dbu}] [expr {11 * $dbu}] STRIPE

source flow/ledger_bvh/abstract.tcl
