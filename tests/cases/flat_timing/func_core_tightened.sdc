# ----------------------------------------------------------------------------
# func_core_tightened.sdc: functional mode with clk_core 400 ps short
# ----------------------------------------------------------------------------

source constraints/ledger_bvh_func.sdc

# The extra setup uncertainty takes 400 ps from every clk_core cycle, more
# than any placed path has to spare, so flat_timing must report negative
# setup slack.
set_clock_uncertainty -setup 440 [get_clocks clk_core]
