{
  "top": "xe_top",
  "files": [
    "rtl/xe_clock_gate.v",
    "rtl/xe_coef_table.v",
    "rtl/xe_booth_term.v",
    "rtl/xe_booth_dot.v",
    "rtl/xe_rotator_round.v",
    "rtl/xe_rotator.v",
    "rtl/xe_conj_mac.v",
    "rtl/xe_lane.v",
    "rtl/xe_result_serializer.v",
    "rtl/xe_tile.v",
    "rtl/xe_sync2.v",
    "rtl/xe_reset_sync.v",
    "rtl/xe_sram_bank.v",
    "rtl/xe_sram_model.v",
    "rtl/xe_revision.v",
    "rtl/xe_ahb_slave.v",
    "rtl/xe_bridge_compute.v",
    "rtl/xe_regfile.v",
    "rtl/xe_model_memory.v",
    "rtl/xe_loader.v",
    "rtl/xe_input_stage.v",
    "rtl/xe_vis_fifo.v",
    "rtl/xe_bank_station.v",
    "rtl/xe_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "fclk",
      "period_ns": 13.333,
      "target_ns": 13.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "frst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xe_top_tb",
    "files": [
      "tb/xe_tb_pkg.sv",
      "tb/xe_ahb_master.sv",
      "tb/xe_vis_checker.sv",
      "tb/xe_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=commit",
      "+test=malformed",
      "+test=integration",
      "+test=reset",
      "+test=rounding",
      "+test=ahb",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=boundary",
      "+test=lengths"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/xe_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "xe_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/xe_top/design.tcl",
    "sdc": [
      "constraints/xe_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_vectors_per_cycle",
    "claimed": 1.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
