name,figure,value
ledger_tile,bench_node_loop_cycles,1
ledger_tile,cell_area_um2,5100.51
ledger_tile,core_area_um2,8188.86
ledger_tile,die_area_um2,8609.34
ledger_tile,excepted_endpoints,0
ledger_tile,exceptions,2
ledger_tile,hold_slack_ns,0.009395
ledger_tile,period_ns,1.25
ledger_tile,power_mw,7.13204
ledger_tile,setup_slack_ns,0.003049
ledger_tile,synth_cells,33211
ledger_tile,timed_endpoints,16336
ledger_tile,wire_length_um,253536
