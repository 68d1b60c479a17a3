# ----------------------------------------------------------------------------
# tile_slvt_share.tcl: placed tile with two logic cells in five SLVT
# ----------------------------------------------------------------------------

# Every LVT or RVT cell whose index is 0 or 1 modulo 5 takes its SLVT twin,
# which has the same outline, so about 40% of the logic is SLVT and
# check_floorplan must fail slvt.
read_db build/ledger_tile/3_place.odb

set db      [ord::get_db]
set swapped 0
set index   0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [$master getName] -> stem vt]} continue
    if {[$master getType] ne "CORE"} continue
    if {[incr index] % 5 >= 2 || $vt eq "SL"} continue
    set twin [$db findMaster ${stem}SL]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr swapped
}
puts "tile_slvt_share: $swapped cells swapped to SLVT"

file mkdir build/checks
write_db build/checks/check_floorplan_slvt.odb
