{
  "top": "gldpc_top",
  "files": ["rtl/lib/*.v", "rtl/tile/*.v", "rtl/top/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "gldpc_top_tb",
    "files": ["tb/gldpc_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=iterations",
      "+test=backpressure",
      "+test=in_last",
      "+test=reset_clk",
      "+test=reset_hclk",
      "+test=reset_hclk_stream",
      "+test=in_valid_gaps",
      "+test=registers",
      "+test=magnitude",
      "+test=iterations +clk_ns=5.3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gldpc_model.py",
  "macros": ["fakeram7_64x256", "gldpc_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/gldpc_top/config.mk", "sdc": ["sdc/gldpc_top_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_codeword", "claimed": 652},
  "lineage": {"kind": "own", "documents": ["Low-Complexity Non-Binary Forward Error Correction for Lattice-Based 4D Constellations"]}
}
