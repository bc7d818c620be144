{
  "top": "t2_comb_demap",
  "files": [
    "rtl/clk_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/rst_sync.sv",
    "rtl/sram_2p_512x32.sv",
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
    "rtl/dm_llr.sv",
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
    "files": ["tb/t2_comb_demap_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 6,
    "plusargs": ["+test=workload", "+test=pair_order", "+test=pair_errors", "+test=ret_protocol", "+test=reset_core", "+test=reset_ring", "+test=reset_both", "+test=update_traffic,flag_after_sample", "+test=deep_fade,rounding_cases,llr_saturation", "+test=stored_faults", "+test=mutant_cases", "+test=mbist_clean,mbist_faults,mbist_reset,mbist_traffic,mbist_late_alias"]
  },
  "spec": "doc/spec.rst",
  "model": "model/t2model",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "setup_slack_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
