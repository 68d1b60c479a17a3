# ----------------------------------------------------------------------------
# eco_reroute.tcl: last session of the ECO, a whole-block detailed route
# ----------------------------------------------------------------------------

# Runs when the rule check of eco_recheck.tcl finds markers near those that
# the second session (eco_fix.tcl) left. It takes that session's database
# and report (5_2_eco_drc.odb and eco_drc.rpt, renamed to
# 5_2_eco_drc_fix.odb and eco_drc_before_reroute.rpt), destroys the wiring
# of every signal net and routes the block again from its guides with the
# route stage's detailed route (see "Whole-block route" in eco_drt.tcl).

set eco_reroute 1
source flow/lib/eco_drt.tcl
