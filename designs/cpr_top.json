{
  "top": "cpr_top",
  "files": [
    "rtl/cpr_pkg.sv",
    "rtl/cpr_clock_gate.sv",
    "rtl/cpr_lane.sv",
    "rtl/cpr_lane_butterfly.sv",
    "rtl/cpr_lane_derotate.sv",
    "rtl/cpr_lane_gradient.sv",
    "rtl/cpr_lane_group.sv",
    "rtl/cpr_lane_reduce.sv",
    "rtl/cpr_lane_regs.sv",
    "rtl/cpr_lane_slicer.sv",
    "rtl/cpr_loop.sv",
    "rtl/cpr_loop_burst.sv",
    "rtl/cpr_loop_config.sv",
    "rtl/cpr_loop_desc_store.sv",
    "rtl/cpr_loop_filter.sv",
    "rtl/cpr_loop_group_phase.sv",
    "rtl/cpr_loop_nco.sv",
    "rtl/cpr_loop_quadrant.sv",
    "rtl/cpr_loop_reduce.sv",
    "rtl/cpr_loop_regs.sv",
    "rtl/cpr_loop_round_select.sv",
    "rtl/cpr_loop_sincos.sv",
    "rtl/cpr_loop_state_store.sv",
    "rtl/cpr_loop_tap_rotate.sv",
    "rtl/cpr_loop_tap_update.sv",
    "rtl/cpr_loop_unwrap.sv",
    "rtl/cpr_reset_sync.sv",
    "rtl/cpr_ring_node.sv",
    "rtl/cpr_sincos_table.sv",
    "rtl/cpr_sram_256x32.sv",
    "rtl/cpr_sram_256x64.sv",
    "rtl/cpr_sync.sv",
    "rtl/cpr_top.sv",
    "rtl/cpr_top_egress.sv",
    "rtl/cpr_top_ingress.sv",
    "rtl/cpr_top_lane_aligner.sv",
    "rtl/cpr_top_output.sv",
    "rtl/cpr_top_pilot_gen.sv",
    "rtl/cpr_top_registers.sv",
    "rtl/cpr_top_reset.sv",
    "rtl/cpr_top_scheduler.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "cpr_tb",
    "files": [
      "tb/models/fakeram_256x64.v",
      "tb/models/fakeram7_256x32.v",
      "tb/cpr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=dr2_seeds",
      "+case=dr3_state",
      "+case=dr4_quadrant",
      "+case=dr5_offsets",
      "+case=dr6_grants",
      "+case=dr7_rounding",
      "+case=dr8_registers +corereset_ring",
      "+case=dr10_carry",
      "+case=resets +resettogether",
      "+case=ring_traffic +ringresets",
      "+case=review2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/cpr_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "cpr_lane_group",
    "cpr_loop"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cpr_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gbaud",
    "claimed": 22.4
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
