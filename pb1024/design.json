{
  "top": "t2_comb_demap_pb1024",
  "files": [
    "build/pb1024/rtl/clk_gate.sv",
    "build/pb1024/rtl/sync_2ff.sv",
    "build/pb1024/rtl/rst_sync.sv",
    "build/pb1024/rtl/sram_2p_1024x32.sv",
    "build/pb1024/rtl/ring_chain.sv",
    "build/pb1024/rtl/cfg_regs.sv",
    "build/pb1024/rtl/pb_ingress.sv",
    "build/pb1024/rtl/pb_match.sv",
    "build/pb1024/rtl/pb_store.sv",
    "build/pb1024/rtl/mbist_ctrl.sv",
    "build/pb1024/rtl/cmb_datapath.sv",
    "build/pb1024/rtl/dm_ingress.sv",
    "build/pb1024/rtl/dm_qdelay.sv",
    "build/pb1024/rtl/dm_center.sv",
    "build/pb1024/rtl/dm_search.sv",
    "build/pb1024/rtl/dm_sets.sv",
    "build/pb1024/rtl/dm_bits.sv",
    "build/pb1024/rtl/dm_scale.sv",
    "build/pb1024/rtl/dm_magnitude.sv",
    "build/pb1024/rtl/dm_llr.sv",
    "build/pb1024/rtl/t2_comb_demap_pb1024.sv"
  ],
  "inc": [
    "build/pb1024/rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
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
    "top": "t2_comb_demap_tb",
    "files": [
      "tb/t2_comb_demap_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=pb1024_pair_order",
      "+test=pb1024_pair_errors",
      "+test=ret_protocol",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=update_traffic,flag_after_sample",
      "+test=deep_fade,rounding_cases,llr_saturation",
      "+test=stored_faults,pb1024_stored_faults",
      "+test=pb1024_mutant_cases",
      "+test=pb1024_mbist_clean,pb1024_mbist_faults,pb1024_mbist_reset,pb1024_mbist_traffic"
    ],
    "defines": [
      "PAIR_DEPTH_1024"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/t2model",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
