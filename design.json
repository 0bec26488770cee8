{
  "top": "pau",
  "files": [
    "rtl/pau_pkg.sv",
    "rtl/pau_reset_sync.sv",
    "rtl/pau_clock_gate.sv",
    "rtl/pau_sram_sp.sv",
    "rtl/pau_sram_2p.sv",
    "rtl/pau_pix_in.sv",
    "rtl/pau_decim.sv",
    "rtl/pau_cur_buf.sv",
    "rtl/pau_ref_ring.sv",
    "rtl/pau_lane.sv",
    "rtl/pau_window.sv",
    "rtl/pau_cmp_tree.sv",
    "rtl/pau_search_ctl.sv",
    "rtl/pau_search.sv",
    "rtl/pau_activity.sv",
    "rtl/pau_decision.sv",
    "rtl/pau_rec_out.sv",
    "rtl/pau_cfg.sv",
    "rtl/pau.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_ctrl", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_ctrl_n", "active": "low", "sync": false}],
  "bench": {
    "top": "pau_tb",
    "files": ["build/bench_src/tb/pau_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +tag_kept",
      "+test=stalls +seed=1 +tag_kept",
      "+test=resets +seed=1 +tag_kept",
      "+test=stale_held,commit_sof,stale_both,stale_corner +tag_kept",
      "+test=rec_stall,stale_wrap +tag_kept",
      "+test=geometry,stale_ctrl +tag_kept",
      "+test=hd1080 +tag_kept",
      "+test=full_width +tag_kept",
      "+test=cut_pix,stale_lap +tag_kept",
      "+test=ref_break,ref_sof +tag_kept",
      "+test=static,stale_place,stale_upper +tag_kept",
      "+test=edges,stale_many +tag_kept"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pau_model.py",
  "macros": ["fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/pau_func.sdc"]},
  "goal": {"figure": "frame_ms", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
