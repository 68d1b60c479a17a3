{
  "top": "ledger_bvh",
  "files": [
    "rtl/common/ledger_pkg.sv",
    "rtl/common/ledger_clock_gate.sv",
    "rtl/common/ledger_sync_bit.sv",
    "rtl/common/ledger_reset_sync.sv",
    "rtl/common/ledger_bank_sram.sv",
    "rtl/common/ledger_queue_sram.sv",
    "rtl/tile/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "clk_fabric", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_fabric_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ledger_bvh_tb",
    "files": ["tb/ledger_stream_checker.sv", "tb/ledger_bvh_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=config",
      "+test=backpressure,result_stream",
      "+test=malformed",
      "+test=limits",
      "+test=ordering",
      "+test=reset_core,reset_core_split",
      "+test=reset_core,reset_core_split +seed=2 +fabric_phase_ns=0.93 +arrival=late",
      "+test=reset_fabric,reset_fabric_split",
      "+test=barrier_reset,reset_fabric_split +arrival=late",
      "+test=write_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ledger_model.py",
  "macros": ["fakeram7_256x256", "fakeram7_64x256", "ledger_tile"],
  "platform": "asap7",
  "flow": {
    "config": "flow/ledger_bvh/setup.tcl",
    "sdc": ["constraints/ledger_bvh_func.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
