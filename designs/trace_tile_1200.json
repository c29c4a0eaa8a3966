{
  "top": "trace_tile",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/trace_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "trace_router_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/reset_sync.sv",
      "rtl/clock_gate.sv",
      "rtl/sram_256x256.sv",
      "rtl/sram_256x32.sv",
      "rtl/trace_pipe.sv",
      "rtl/step_counter.sv",
      "rtl/cfg_fanout.sv",
      "rtl/swap_fanout.sv",
      "rtl/jtag_tap.sv",
      "rtl/mbist_ctrl.sv",
      "rtl/probe_store.sv",
      "rtl/engine_start_encoder.sv",
      "rtl/route_engine.sv",
      "rtl/route_ctrl.sv",
      "rtl/pkt_rx.sv",
      "rtl/pkt_tx.sv",
      "rtl/trace_router.sv",
      "tb/trace_router_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +period_ns=0.833",
      "+test=sets +seed=2 +period_ns=0.833",
      "+test=commands +seed=3 +period_ns=0.833",
      "+test=store +seed=4 +period_ns=0.833",
      "+test=bist +seed=5 +tck_phase_ps=7300 +period_ns=0.833",
      "+test=bist_fault +seed=6 +sram_fault=3 +tck_phase_ps=23900 +period_ns=0.833",
      "+test=resets +seed=7 +tck_phase_ps=31100 +period_ns=0.833",
      "+test=crossings +seed=8 +tck_phase_ps=13700 +period_ns=0.833",
      "+test=random_start +seed=9 +tck_phase_ps=2900 +period_ns=0.833",
      "+test=traffic +seed=10 +sram_idle_x +period_ns=0.833",
      "+test=network +seed=11 +period_ns=0.833"
    ],
    "instance": "dut.u_tile_0"
  },
  "spec": "doc/interface.rst",
  "model": "model/clingfish.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "tools/flow.mk",
    "sdc": [
      "constraints/trace_tile_1200.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
