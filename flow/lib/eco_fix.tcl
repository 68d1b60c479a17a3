# ----------------------------------------------------------------------------
# eco_fix.tcl: second detailed-route session of the ECO, on open nets
# ----------------------------------------------------------------------------

# Runs when the first session of eco_drt.tcl ended with markers. It reads the
# database that session left (5_2_eco_drc.odb), gives the nets that its
# connectivity check found open their wiring of the routed database back,
# and repairs the markers that remain with the marker passes of eco_drt.tcl.

set eco_fix 1
source flow/lib/eco_drt.tcl
