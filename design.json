{
  "top": "chebec_cbf",
  "files": [
    "rtl/cbf_angle_engine.v",
    "rtl/cbf_angle_packer.v",
    "rtl/cbf_bit_length.v",
    "rtl/cbf_chanbuf.v",
    "rtl/cbf_clock_gate.v",
    "rtl/cbf_complex_mac.v",
    "rtl/cbf_cordic.v",
    "rtl/cbf_gain_correct.v",
    "rtl/cbf_ingest.v",
    "rtl/cbf_lane.v",
    "rtl/cbf_lane_math.v",
    "rtl/cbf_operand_scale.v",
    "rtl/cbf_packer.v",
    "rtl/cbf_phi_quantize.v",
    "rtl/cbf_prefix_adder.v",
    "rtl/cbf_psi_quantize.v",
    "rtl/cbf_quadrant_rotate.v",
    "rtl/cbf_quadrant_select.v",
    "rtl/cbf_reciprocal.v",
    "rtl/cbf_reg_slice.v",
    "rtl/cbf_reset_tree.v",
    "rtl/cbf_rotate32.v",
    "rtl/cbf_rotation_follower.v",
    "rtl/cbf_round_shift.v",
    "rtl/cbf_scale_back.v",
    "rtl/cbf_snr.v",
    "rtl/cbf_snr_stream.v",
    "rtl/cbf_sram_256x128.v",
    "rtl/cbf_sram_256x256.v",
    "rtl/cbf_sram_256x32.v",
    "rtl/cbf_square_root.v",
    "rtl/cbf_streamer.v",
    "rtl/cbf_vectoring_loop.v",
    "rtl/chebec_cbf.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9009,
      "target_ns": 0.9009
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "chebec_cbf_tb",
    "files": [
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeram7_256x256.v",
      "tb/models/fakeram7_256x32.v",
      "tb/models/ICGx1_ASAP7_75t_L.v",
      "tb/cbf_mac_receiver.sv",
      "tb/chebec_cbf_tb.sv"
    ],
    "inc": [
      "rtl",
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=breadth_a",
      "+test=breadth_b",
      "+test=bandwidth",
      "+test=malformed",
      "+test=reset",
      "+test=reset_min",
      "+test=gaps",
      "+test=ring",
      "+test=directed",
      "+test=degenerate",
      "+test=workload",
      "+test=accuracy"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/cbf_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/chebec_cbf_func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles_per_tone",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
