# ----------------------------------------------------------------------------
# eco_fix.tcl: second detailed-route session of the ECO, on the nets at markers
# ----------------------------------------------------------------------------

# Runs when the first session of eco_drt.tcl ended with markers. It takes
# the database and marker report that session left (5_2_eco_drc.odb and
# eco_drc.rpt, renamed to 5_2_eco_drc_first.odb and eco_drc_before_fix.rpt),
# gives each signal net at a marker its wiring of the routed database back,
# or routes it again where its pins changed, and repairs the markers that
# remain with the marker passes of eco_drt.tcl (see "Nets at markers" there).

set eco_fix 1
source flow/lib/eco_drt.tcl
