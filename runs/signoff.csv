name,figure,value
ledger_bvh,bench_bank_words_per_cycle,3.357
ledger_bvh,bench_fetch_round_trip_cycles,4
ledger_bvh,bench_workload_from_ns,4882.1
ledger_bvh,bench_workload_to_ns,8937.1
ledger_bvh,cell_area_um2,6810.6
ledger_bvh,core_area_um2,161591
ledger_bvh,die_area_um2,275961
ledger_bvh,excepted_endpoints,3800
ledger_bvh,exceptions,20
ledger_bvh,hold_slack_ns,0.003522
ledger_bvh,max_delays_ns,3.75
ledger_bvh,period_ns,1.25
ledger_bvh,power_mw,202.329
ledger_bvh,setup_slack_ns,0.013456
ledger_bvh,synth_cells,26746
ledger_bvh,timed_endpoints,50635
ledger_bvh,wire_length_um,2.65454e+06
ledger_tile,bench_node_loop_cycles,1
ledger_tile,cell_area_um2,5099.27
ledger_tile,core_area_um2,8188.86
ledger_tile,die_area_um2,8609.34
ledger_tile,excepted_endpoints,0
ledger_tile,exceptions,2
ledger_tile,hold_slack_ns,0.009321
ledger_tile,period_ns,1.25
ledger_tile,power_mw,7.11937
ledger_tile,setup_slack_ns,0.016594
ledger_tile,synth_cells,33147
ledger_tile,timed_endpoints,16344
ledger_tile,wire_length_um,250260
