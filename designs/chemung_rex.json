{
  "top": "chemung_rex",
  "files": ["rtl/lib/*.sv", "rtl/slice/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "axil_clk", "period_ns": 1.7778, "target_ns": 1.7778}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axil_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "chemung_rex_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=reset_clk", "+test=reset_axil", "+test=reset_pulse", "+test=order", "+test=burst",
                 "+test=table_write", "+test=keep", "+test=repeat", "+test=shared", "+test=backpressure", "+test=hold"]
  },
  "spec": "doc/spec.rst",
  "model": "model/sim.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "rex_slice"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/chemung_rex_func.sdc"]},
  "goal": {"figure": "bench_payload_bytes_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
