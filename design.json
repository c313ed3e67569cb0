{
  "top": "dunleer_rrl",
  "files": [
    "rtl/crc32c_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64_2p.sv",
    "rtl/reset_control.sv",
    "rtl/cfg_port.sv",
    "rtl/register_block.sv",
    "rtl/lookup_unit.sv",
    "rtl/ingress.sv",
    "rtl/label_walker.sv",
    "rtl/prefix_hash.sv",
    "rtl/hash_unit.sv",
    "rtl/descriptor_queue.sv",
    "rtl/query_front.sv",
    "rtl/response_staging.sv",
    "rtl/answer_precompute.sv",
    "rtl/header_rewrite.sv",
    "rtl/responder.sv",
    "rtl/egress.sv",
    "rtl/response_path.sv",
    "rtl/dunleer_rrl.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "cfg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "dunleer_rrl_tb",
    "files": ["model/rrl_model_pkg.sv", "tb/rrl_frame_pkg.sv", "tb/dunleer_rrl_tb.sv"],
    "inc": ["tests/cases"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=buckets",
      "+test=answers",
      "+test=answer_rate",
      "+test=malformed",
      "+test=backpressure",
      "+test=tables",
      "+test=resets",
      "+test=random +seed=3 +trace"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rrl_model_pkg.sv",
  "macros": ["fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/dunleer_rrl/setup.tcl", "sdc": ["constraints/dunleer_rrl.sdc"]},
  "goal": {"figure": "bench_cycles_per_verdict", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
