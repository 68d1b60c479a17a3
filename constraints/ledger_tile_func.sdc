# ----------------------------------------------------------------------------
# ledger_tile_func.sdc: ledger_tile functional mode, ps and fF
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 1250 [get_ports clk_core]
set_clock_uncertainty -setup 40 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is off in functional mode. This also holds the clock gates'
# test enable low, so gated registers are timed through their enables.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port electrical environment
# ----------------------------------------------------------------------------

set inputs  [get_ports {rsp_* dsp_valid dsp_last dsp_thread* dsp_data* res_ready rst_n scan_in*}]
set outputs [get_ports {req_* res_valid res_tag* res_hit res_tri* res_words* dsp_free* scan_out*}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {scan_en clk_core}]
set_load 3.0 $outputs

set outside [at_mean_arrival clk_core]

# ----------------------------------------------------------------------------
# Response buses
# ----------------------------------------------------------------------------

# Tags and data come from the bank response registers over the broadcast
# trunk, which takes most of the cycle.
set_input_delay {*}$outside -max 900 [get_ports {rsp_valid* rsp_thread* rsp_data*}]
set_input_delay {*}$outside -min 50  [get_ports {rsp_valid* rsp_thread* rsp_data*}]

# ----------------------------------------------------------------------------
# Dispatch, result handshake and reset
# ----------------------------------------------------------------------------

set_input_delay {*}$outside -max 900 [get_ports {dsp_valid dsp_last dsp_thread* dsp_data* res_ready}]
set_input_delay {*}$outside -min 50  [get_ports {dsp_valid dsp_last dsp_thread* dsp_data* res_ready}]

# Each tile's reset comes from a register of its own at the top, placed at
# the tile's rst_n pin, so the top needs little of the cycle. Inside the tile
# rst_n fans out through a buffer tree to every control flop, so the tile
# keeps 650 ps and the top is given 600 ps.
set_input_delay {*}$outside -max 600 [get_ports rst_n]
set_input_delay {*}$outside -min 0   [get_ports rst_n]

# ----------------------------------------------------------------------------
# Requests and results
# ----------------------------------------------------------------------------

# Outputs are registered and leave early, because the top needs most of the
# cycle to reach the request slots and the collector.
set_output_delay {*}$outside -max 1000 [get_ports {req_* res_valid res_tag* res_hit res_tri* res_words* dsp_free*}]
set_output_delay {*}$outside -min 0    [get_ports {req_* res_valid res_tag* res_hit res_tri* res_words* dsp_free*}]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

set_input_delay  {*}$outside -max 900  [get_ports scan_in*]
set_input_delay  {*}$outside -min 50   [get_ports scan_in*]
set_output_delay {*}$outside -max 1000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0    [get_ports scan_out*]
