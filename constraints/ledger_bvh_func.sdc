# ----------------------------------------------------------------------------
# ledger_bvh_func.sdc: top-level constraints, functional mode
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core   -period 1250 [get_ports clk_core]
create_clock -name clk_fabric -period 2500 [get_ports clk_fabric]

set_clock_uncertainty -setup 40 [get_clocks clk_core]
set_clock_uncertainty -setup 75 [get_clocks clk_fabric]
set_clock_uncertainty -hold  8  [get_clocks {clk_core clk_fabric}]

# Functional mode holds scan shift and the reset bypass off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM views are typical only, so their arcs carry twice the usual derate.
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ----------------------------------------------------------------------------
# Port electrical environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# clk_fabric: ingress and egress streams
# ----------------------------------------------------------------------------

set fabric [at_mean_arrival clk_fabric]

set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set_input_delay {*}$fabric -max 1000 $stream_inputs
set_input_delay {*}$fabric -min 0    $stream_inputs

set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$fabric -max 1250 $stream_outputs
set_output_delay {*}$fabric -min 0    $stream_outputs

# ----------------------------------------------------------------------------
# clk_core: scan ports
# ----------------------------------------------------------------------------

set core [at_mean_arrival clk_core]

# The flow gives chains 0 to 9 to the core flops and chains 10 and 11 to
# the fabric flops, so the last two scan ports belong to clk_fabric.
set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                            scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_tile_in[*]}]
set_input_delay {*}$core -max 500 $scan_inputs
set_input_delay {*}$core -min 0   $scan_inputs

set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                             scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_tile_out[*]}]
set_output_delay {*}$core -max 500 $scan_outputs
set_output_delay {*}$core -min 0   $scan_outputs

# ----------------------------------------------------------------------------
# clk_fabric: scan chains of the fabric flops
# ----------------------------------------------------------------------------

set fabric_scan_inputs [get_ports {scan_in[10] scan_in[11]}]
set_input_delay {*}$fabric -max 500 $fabric_scan_inputs
set_input_delay {*}$fabric -min 0   $fabric_scan_inputs

set fabric_scan_outputs [get_ports {scan_out[10] scan_out[11]}]
set_output_delay {*}$fabric -max 500 $fabric_scan_outputs
set_output_delay {*}$fabric -min 0   $fabric_scan_outputs

# ----------------------------------------------------------------------------
# Asynchronous inputs and clock crossings
# ----------------------------------------------------------------------------

# The resets are asserted asynchronously and meet only their synchronizers
# here, and the fabric reset also the m_axis_tvalid gate. Bound each route to
# one period of its own clock, and drop the hold check that has no meaning
# without a launching clock.
set_input_delay -clock clk_core   0 [get_ports rst_core_n]
set_input_delay -clock clk_fabric 0 [get_ports rst_fabric_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
# The fabric reset is bounded to one fabric period.
set_max_delay 2500 -ignore_clock_latency -from [get_ports rst_fabric_n]
set_false_path -hold -from [get_ports rst_fabric_n]

# The two clocks are asynchronous. Every crossing goes through a synchronizer
# or a FIFO word that a synchronized pointer qualifies, so it is bounded to one
# core period to keep the Gray-coded pointer bits and their data within one
# destination cycle of each other. Hold between the clocks has no meaning.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
