{
  "top": "mannheim_bpu",
  "files": [
    "rtl/bpu_pkg.sv",
    "rtl/bpu_reset_sync.sv",
    "rtl/bpu_clock_gate.sv",
    "rtl/bpu_sram_256x64.sv",
    "rtl/bpu_sram_256x128.sv",
    "rtl/bpu_sram_64x256.sv",
    "rtl/bpu_hash.sv",
    "rtl/bpu_lookup.sv",
    "rtl/bpu_fast.sv",
    "rtl/bpu_base.sv",
    "rtl/bpu_tagged_bank.sv",
    "rtl/bpu_provider.sv",
    "rtl/bpu_history.sv",
    "rtl/bpu_update.sv",
    "rtl/mannheim_bpu.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.176, "target_ns": 1.176}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "mannheim_bpu_tb",
    "files": ["model/bpu_model.sv", "tb/mannheim_bpu_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random,update_burst +seed=2",
      "+test=flush_reuse,lookup_windows +seed=3",
      "+test=override,base_disable +seed=4",
      "+test=redirect,reset_history_ring +seed=5",
      "+test=config,base_disable_boundary +seed=6",
      "+test=reset_mid,base_disable_reset +seed=7",
      "+test=reset_handshake,base_disable_override_off +seed=8",
      "+test=reset_random +seed=9",
      "+test=training +seed=10",
      "+test=ckpt_dup_tag,ckpt_dup_update,ckpt_deep_read +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bpu_model.sv",
  "macros": ["fakeram_256x64", "fakeram_256x128", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_lookup_rate", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
