{
  "top": "geneva_tile",
  "files": [
    "rtl/geneva_pkg.sv",
    "rtl/geneva_clock_gate.sv",
    "rtl/geneva_quarter_wave.sv",
    "rtl/geneva_scatterer.sv",
    "rtl/geneva_mixer.sv",
    "rtl/geneva_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 6.667, "target_ns": 6.667}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "bench": {
    "top": "geneva_tb",
    "files": [
      "rtl/geneva_sync.sv",
      "rtl/geneva_reset_sync.sv",
      "rtl/geneva_sram.sv",
      "rtl/geneva_feeder.sv",
      "rtl/geneva_sequencer.sv",
      "rtl/geneva_table_pair.sv",
      "rtl/geneva_combiner.sv",
      "rtl/geneva_core_port.sv",
      "rtl/geneva_ring_node.sv",
      "rtl/geneva_bist.sv",
      "rtl/geneva_capture_pipe.sv",
      "rtl/geneva_top.sv",
      "tb/geneva_model.sv",
      "tb/geneva_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=gaps +seed=2",
      "+test=core_reset +seed=3",
      "+test=mute +seed=5",
      "+test=sequence +seed=6",
      "+test=overrun +seed=7",
      "+test=status +seed=8 +ring_period_ns=40.7",
      "+test=bist +seed=9",
      "+test=arith +seed=10",
      "+test=races +seed=11",
      "+test=power_up +seed=12 +verilator+rand+reset+2 +verilator+seed+33",
      "+test=prepared +seed=13"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/geneva_model.sv",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/tile/tile.mk", "sdc": ["constraints/geneva_tile.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
