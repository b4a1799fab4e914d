{
  "top": "geneva_top",
  "files": [
    "rtl/geneva_pkg.sv",
    "rtl/geneva_clock_gate.sv",
    "rtl/geneva_sync.sv",
    "rtl/geneva_reset_sync.sv",
    "rtl/geneva_quarter_wave.sv",
    "rtl/geneva_scatterer.sv",
    "rtl/geneva_mixer.sv",
    "rtl/geneva_tile.sv",
    "rtl/geneva_sram.sv",
    "rtl/geneva_feeder.sv",
    "rtl/geneva_sequencer.sv",
    "rtl/geneva_table_pair.sv",
    "rtl/geneva_combiner.sv",
    "rtl/geneva_core_port.sv",
    "rtl/geneva_ring_node.sv",
    "rtl/geneva_bist.sv",
    "rtl/geneva_capture_pipe.sv",
    "rtl/geneva_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 6.667, "target_ns": 6.667},
    {"port": "clk_ring", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_ring_n", "active": "low", "sync": false}],
  "bench": {
    "top": "geneva_tb",
    "files": ["tb/geneva_model.sv", "tb/geneva_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 5,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=gaps +seed=2",
      "+test=core_reset +seed=3",
      "+test=ring_reset +seed=4 +ring_period_ns=41.3",
      "+test=mute +seed=5",
      "+test=sequence +seed=6",
      "+test=overrun +seed=7",
      "+test=status +seed=8 +ring_period_ns=40.7",
      "+test=bist +seed=9",
      "+test=arith +seed=10",
      "+test=races +seed=11",
      "+test=power_up +seed=12 +verilator+rand+reset+2 +verilator+seed+33"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/geneva_model.sv",
  "macros": ["geneva_tile", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/top/top.mk", "sdc": ["constraints/geneva_top.func.sdc"]},
  "goal": {"figure": "bench_latency_cycles", "claimed": 11},
  "lineage": {"kind": "own", "documents": []}
}
