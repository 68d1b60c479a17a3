{
  "top": "ledger_tile",
  "files": [
    "rtl/common/ledger_pkg.sv",
    "rtl/common/ledger_clock_gate.sv",
    "rtl/tile/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.25, "target_ns": 1.25}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "ledger_tile_tb",
    "files": ["tb/ledger_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=leaves",
      "+test=limits",
      "+test=reset",
      "+test=stack",
      "+test=triangles",
      "+test=saturation",
      "+test=order"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ledger_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/ledger_tile/setup.tcl",
    "sdc": ["constraints/ledger_tile_func.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
