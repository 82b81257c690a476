{
  "top": "ceq_engine",
  "files": [
    "rtl/ceq_pkg.sv",
    "rtl/ceq_accum.sv",
    "rtl/ceq_bin_fetch.sv",
    "rtl/ceq_cdc_config.sv",
    "rtl/ceq_cdc_status.sv",
    "rtl/ceq_clock_gate.sv",
    "rtl/ceq_coef_bcast.sv",
    "rtl/ceq_ctrl.sv",
    "rtl/ceq_decision_store.sv",
    "rtl/ceq_engine.sv",
    "rtl/ceq_ingest.sv",
    "rtl/ceq_lane.sv",
    "rtl/ceq_lane_booth.sv",
    "rtl/ceq_lane_csa.sv",
    "rtl/ceq_lane_dot.sv",
    "rtl/ceq_lane_product.sv",
    "rtl/ceq_lane_round.sv",
    "rtl/ceq_lane_slicer.sv",
    "rtl/ceq_mat_arbiter.sv",
    "rtl/ceq_reset_sync.sv",
    "rtl/ceq_result.sv",
    "rtl/ceq_ring_node.sv",
    "rtl/ceq_solver.sv",
    "rtl/ceq_solver_datapath.sv",
    "rtl/ceq_solver_engine.sv",
    "rtl/ceq_solver_loader.sv",
    "rtl/ceq_solver_root.sv",
    "rtl/ceq_sram_256x128.sv",
    "rtl/ceq_sram_64x64_2p.sv",
    "rtl/ceq_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ceq_tb",
    "files": [
      "model/ceq_model.sv",
      "tb/ceq_tb_pkg.sv",
      "tb/ceq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ready_high",
      "+test=backpressure",
      "+test=qam",
      "+test=passes",
      "+test=short",
      "+test=malformed",
      "+test=ring",
      "+test=resets",
      "+test=idle_wake",
      "+test=singular",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ceq_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/ceq_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_cycles_per_vector",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Hardware Architecture for Single Iteration Reconstruction Algorithm"
    ]
  }
}
