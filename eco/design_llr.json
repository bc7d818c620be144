{
  "top": "t2_comb_demap",
  "files": [
    "rtl/clk_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/rst_sync.sv",
    "build/eco_llr/rtl/sram_2p_512x32.sv",
    "rtl/ring_chain.sv",
    "rtl/cfg_regs.sv",
    "rtl/pb_ingress.sv",
    "rtl/pb_match.sv",
    "rtl/pb_store.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/cmb_datapath.sv",
    "rtl/dm_ingress.sv",
    "rtl/dm_qdelay.sv",
    "rtl/dm_center.sv",
    "rtl/dm_search.sv",
    "rtl/dm_sets.sv",
    "rtl/dm_bits.sv",
    "rtl/dm_scale.sv",
    "rtl/dm_magnitude.sv",
    "build/eco_llr/rtl/dm_llr.sv",
    "rtl/t2_comb_demap.sv"
  ],
  "inc": ["rtl"],
  "clocks": [
    {"port": "clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "ring_clk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "t2_comb_demap_tb",
    "files": ["build/eco_llr/tb/t2_comb_demap_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 6,
    "plusargs": ["+test=eco_llr_workload", "+test=pair_order", "+test=pair_errors", "+test=eco_llr_ret_protocol", "+test=eco_llr_reset_core", "+test=eco_llr_reset_ring", "+test=eco_llr_reset_both", "+test=eco_llr_update_traffic", "+test=eco_llr_deep_fade", "+test=stored_faults", "+test=eco_llr_mutant_cases,eco_llr_saturation,eco_llr_mbist_late_alias", "+test=eco_llr_mbist_clean,eco_llr_mbist_faults,eco_llr_mbist_reset,eco_llr_mbist_traffic"]
  },
  "spec": "doc/spec.rst",
  "model": "model/t2model",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "setup_slack_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
