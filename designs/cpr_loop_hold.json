{
  "top": "cpr_loop",
  "files": [
    "build/hold/src/rtl/cpr_pkg.sv",
    "build/hold/src/rtl/cpr_sync.sv",
    "build/hold/src/rtl/cpr_ring_node.sv",
    "build/hold/src/rtl/cpr_clock_gate.sv",
    "build/hold/src/rtl/cpr_sram_256x64.sv",
    "build/hold/src/rtl/cpr_sram_256x32.sv",
    "build/hold/src/rtl/cpr_sincos_table.sv",
    "build/hold/src/rtl/cpr_loop.sv",
    "build/hold/src/rtl/cpr_loop_burst.sv",
    "build/hold/src/rtl/cpr_loop_config.sv",
    "build/hold/src/rtl/cpr_loop_desc_store.sv",
    "build/hold/src/rtl/cpr_loop_filter.sv",
    "build/hold/src/rtl/cpr_loop_group_phase.sv",
    "build/hold/src/rtl/cpr_loop_nco.sv",
    "build/hold/src/rtl/cpr_loop_quadrant.sv",
    "build/hold/src/rtl/cpr_loop_reduce.sv",
    "build/hold/src/rtl/cpr_loop_regs.sv",
    "build/hold/src/rtl/cpr_loop_round_select.sv",
    "build/hold/src/rtl/cpr_loop_sincos.sv",
    "build/hold/src/rtl/cpr_loop_state_store.sv",
    "build/hold/src/rtl/cpr_loop_tap_rotate.sv",
    "build/hold/src/rtl/cpr_loop_tap_update.sv",
    "build/hold/src/rtl/cpr_loop_unwrap.sv"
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cpr_tb",
    "files": [
      "build/hold/src/rtl/cpr_lane.sv",
      "build/hold/src/rtl/cpr_lane_butterfly.sv",
      "build/hold/src/rtl/cpr_lane_derotate.sv",
      "build/hold/src/rtl/cpr_lane_gradient.sv",
      "build/hold/src/rtl/cpr_lane_group.sv",
      "build/hold/src/rtl/cpr_lane_reduce.sv",
      "build/hold/src/rtl/cpr_lane_regs.sv",
      "build/hold/src/rtl/cpr_lane_slicer.sv",
      "build/hold/src/rtl/cpr_reset_sync.sv",
      "build/hold/src/rtl/cpr_top.sv",
      "build/hold/src/rtl/cpr_top_egress.sv",
      "build/hold/src/rtl/cpr_top_ingress.sv",
      "build/hold/src/rtl/cpr_top_lane_aligner.sv",
      "build/hold/src/rtl/cpr_top_output.sv",
      "build/hold/src/rtl/cpr_top_pilot_gen.sv",
      "build/hold/src/rtl/cpr_top_registers.sv",
      "build/hold/src/rtl/cpr_top_reset.sv",
      "build/hold/src/rtl/cpr_top_scheduler.sv",
      "build/hold/src/tb/models/fakeram_256x64.v",
      "build/hold/src/tb/models/fakeram7_256x32.v",
      "build/hold/src/tb/cpr_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/hold/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload +cases=build/hold/src/tests/cases",
      "+case=dr2_seeds +cases=build/hold/src/tests/cases",
      "+case=dr3_state +cases=build/hold/src/tests/cases",
      "+case=dr4_quadrant +cases=build/hold/src/tests/cases",
      "+case=dr5_offsets +cases=build/hold/src/tests/cases",
      "+case=dr6_grants +cases=build/hold/src/tests/cases",
      "+case=dr7_rounding +next=eco_deadband +cases=build/hold/src/tests/cases",
      "+case=dr8_registers +corereset_ring +cases=build/hold/src/tests/cases",
      "+case=dr10_carry +next=hold_frequency +cases=build/hold/src/tests/cases",
      "+case=resets +resettogether +cases=build/hold/src/tests/cases",
      "+case=ring_traffic +ringresets +cases=build/hold/src/tests/cases",
      "+case=review2 +cases=build/hold/src/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_loop"
  },
  "spec": "doc/specification.rst",
  "model": "build/hold/src/model/cpr_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cpr_loop.func.sdc"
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
