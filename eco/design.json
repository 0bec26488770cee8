{
  "top": "pau",
  "files": [
    "build/eco_src/rtl/pau_pkg.sv",
    "build/eco_src/rtl/pau_reset_sync.sv",
    "build/eco_src/rtl/pau_clock_gate.sv",
    "build/eco_src/rtl/pau_sram_sp.sv",
    "build/eco_src/rtl/pau_sram_2p.sv",
    "build/eco_src/rtl/pau_pix_in.sv",
    "build/eco_src/rtl/pau_decim.sv",
    "build/eco_src/rtl/pau_cur_buf.sv",
    "build/eco_src/rtl/pau_ref_ring.sv",
    "build/eco_src/rtl/pau_lane.sv",
    "build/eco_src/rtl/pau_window.sv",
    "build/eco_src/rtl/pau_cmp_tree.sv",
    "build/eco_src/rtl/pau_search_ctl.sv",
    "build/eco_src/rtl/pau_search.sv",
    "build/eco_src/rtl/pau_activity.sv",
    "build/eco_src/rtl/pau_decision.sv",
    "build/eco_src/rtl/pau_rec_out.sv",
    "build/eco_src/rtl/pau_cfg.sv",
    "build/eco_src/rtl/pau.sv"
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
    "files": ["build/eco_src/tb/pau_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +tag_kept",
      "+test=stalls +seed=1 +tag_kept",
      "+test=resets,reset_ports,tag_cut +seed=1 +tag_kept",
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
  "flow": {"config": "Makefile", "sdc": ["build/eco_src/constraints/pau_func.sdc"]},
  "goal": {"figure": "frame_ms", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
