// Top level of the scene-change and static-region pre-analysis unit.
module pau
  import pau_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic         clk_core,
  input  logic         clk_ctrl,
  input  logic         rst_core_n,
  input  logic         rst_ctrl_n,

  // SCAN
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // LUMA IN
  input  logic [63:0]  pix_tdata,
  input  logic         pix_tvalid,
  output logic         pix_tready,
  input  logic         pix_tuser,
  input  logic         pix_tlast,

  // REFERENCE IN
  input  logic [127:0] ref_tdata,
  input  logic         ref_tvalid,
  output logic         ref_tready,
  input  logic [8:0]   ref_tuser,             // {frame tag, start of frame}
  input  logic         ref_tlast,

  // DECIMATED LINES OUT
  output logic [127:0] dec_tdata,
  output logic         dec_tvalid,
  input  logic         dec_tready,
  output logic [8:0]   dec_tuser,             // {frame tag, start of frame}
  output logic         dec_tlast,

  // RECORDS OUT
  output logic [63:0]  rec_tdata,
  output logic         rec_tvalid,
  input  logic         rec_tready,
  output logic         rec_tlast,

  // CONFIGURATION
  input  logic [11:0]  cfg_awaddr,
  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  output logic [1:0]   cfg_bresp,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  input  logic [11:0]  cfg_araddr,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,
  output logic         cfg_irq
);

  // Chains are stitched after placement.
  assign scan_out = 8'b0;

  // RESETS
  logic rst_core_sync_n;
  logic rst_ctrl_sync_n;

  pau_reset_sync u_rst_core (
    .clk     (clk_core),
    .rst_in_n(rst_core_n),
    .rst_out_n(rst_core_sync_n)
  );

  pau_reset_sync u_rst_ctrl (
    .clk     (clk_ctrl),
    .rst_in_n(rst_ctrl_n),
    .rst_out_n(rst_ctrl_sync_n)
  );

  // CONFIGURATION TO CORE
  snapshot_t   cfg_snap;
  logic        cfg_snap_valid;
  logic        cfg_enable;

  // CORE EVENTS AND STATUS
  logic        ev_pix_err;
  logic        ev_ref_err;
  logic        ev_frame_done;
  logic        ev_scene;
  logic [15:0] st_frame_count;
  logic [11:0] st_scene_count;

  // PIXEL INPUT TO DECIMATOR
  logic        px_valid;
  logic        px_ready;
  logic [63:0] px_data;
  logic        px_sof;
  logic        px_eol;
  logic        px_eof;
  logic        px_cut;
  snapshot_t   px_snap;

  // CURRENT BUFFER WRITE
  logic         cb_wr_valid;
  logic         cb_wr_slot;
  logic [2:0]   cb_wr_line;
  logic [5:0]   cb_wr_word;
  logic [127:0] cb_wr_data;

  // ROW QUEUE
  logic        rq_valid;
  logic        rq_ready;
  row_entry_t  rq_data;
  logic        row_done;
  logic        row_done_slot;

  // REFERENCE REQUESTS
  logic        rreq_valid;
  logic        rreq_ready;
  logic [31:0] rreq_number;
  logic [5:0]  rreq_wblk;
  logic [7:0]  rreq_hrow;

  // BLOCK LOADER
  logic         ld_valid;
  logic         ld_ready;
  logic         ld_slot;
  logic [6:0]   ld_bx;
  logic [3:0]   ld_lines;
  logic         ld_done;
  logic         blk_swap;
  logic [511:0] blk_pixels;
  logic         act_pix_valid;
  logic [63:0]  act_pix;
  logic         act_pix_last;

  // RING ACCESS
  logic               ring_head_valid;
  logic [8:0]         ring_head_lines;
  logic               ring_head_broken;
  logic [4:0]         ring_head_base;
  logic [8:0]         ring_keep_from;
  logic               ring_release;
  logic [4:0]         ring_rd_en;
  logic [4:0][7:0]    ring_rd_addr;
  logic [4:0][127:0]  ring_rd_q;

  // RESULTS
  logic        res_valid;
  result_t     res_data;
  snapshot_t   frm_snap;
  logic [7:0]  frm_tag;
  logic        frm_has_ref;
  logic        dec_idle;
  logic        act_valid;
  logic        act_ready;
  logic [15:0] act_var;
  logic        recq_valid;
  logic [63:0] recq_data;
  logic        recq_last;
  logic        rec_pop;

  // Running-best register, seen at the search unit's own ports.
  logic        best_strobe;
  logic [13:0] best_sad;
  logic [10:0] best_idx;

  // FRONT END
  pau_pix_in u_pix_in (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .scan_en       (scan_en),
    .pix_tdata     (pix_tdata),
    .pix_tvalid    (pix_tvalid),
    .pix_tready    (pix_tready),
    .pix_tuser     (pix_tuser),
    .pix_tlast     (pix_tlast),
    .cfg_snap      (cfg_snap),
    .cfg_snap_valid(cfg_snap_valid),
    .cfg_enable    (cfg_enable),
    .px_valid      (px_valid),
    .px_ready      (px_ready),
    .px_data       (px_data),
    .px_sof        (px_sof),
    .px_eol        (px_eol),
    .px_eof        (px_eof),
    .px_cut        (px_cut),
    .px_snap       (px_snap),
    .ev_pix_err    (ev_pix_err)
  );

  pau_decim u_decim (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .scan_en      (scan_en),
    .px_valid     (px_valid),
    .px_ready     (px_ready),
    .px_data      (px_data),
    .px_sof       (px_sof),
    .px_eol       (px_eol),
    .px_eof       (px_eof),
    .px_cut       (px_cut),
    .px_snap      (px_snap),
    .dec_tdata    (dec_tdata),
    .dec_tvalid   (dec_tvalid),
    .dec_tready   (dec_tready),
    .dec_tuser    (dec_tuser),
    .dec_tlast    (dec_tlast),
    .cb_wr_valid  (cb_wr_valid),
    .cb_wr_slot   (cb_wr_slot),
    .cb_wr_line   (cb_wr_line),
    .cb_wr_word   (cb_wr_word),
    .cb_wr_data   (cb_wr_data),
    .rq_valid     (rq_valid),
    .rq_ready     (rq_ready),
    .rq_data      (rq_data),
    .row_done     (row_done),
    .row_done_slot(row_done_slot),
    .rreq_valid   (rreq_valid),
    .rreq_ready   (rreq_ready),
    .rreq_number  (rreq_number),
    .rreq_wblk    (rreq_wblk),
    .rreq_hrow    (rreq_hrow)
  );

  pau_cur_buf u_cur_buf (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .scan_en      (scan_en),
    .cb_wr_valid  (cb_wr_valid),
    .cb_wr_slot   (cb_wr_slot),
    .cb_wr_line   (cb_wr_line),
    .cb_wr_word   (cb_wr_word),
    .cb_wr_data   (cb_wr_data),
    .ld_valid     (ld_valid),
    .ld_ready     (ld_ready),
    .ld_slot      (ld_slot),
    .ld_bx        (ld_bx),
    .ld_lines     (ld_lines),
    .ld_done      (ld_done),
    .blk_swap     (blk_swap),
    .blk_pixels   (blk_pixels),
    .act_pix_valid(act_pix_valid),
    .act_pix      (act_pix),
    .act_pix_last (act_pix_last)
  );

  // SEARCH
  pau_ref_ring u_ref_ring (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .ref_tdata       (ref_tdata),
    .ref_tvalid      (ref_tvalid),
    .ref_tready      (ref_tready),
    .ref_tuser       (ref_tuser),
    .ref_tlast       (ref_tlast),
    .rreq_valid      (rreq_valid),
    .rreq_ready      (rreq_ready),
    .rreq_number     (rreq_number),
    .rreq_wblk       (rreq_wblk),
    .rreq_hrow       (rreq_hrow),
    .ring_head_valid (ring_head_valid),
    .ring_head_lines (ring_head_lines),
    .ring_head_broken(ring_head_broken),
    .ring_head_base  (ring_head_base),
    .ring_keep_from  (ring_keep_from),
    .ring_release    (ring_release),
    .ring_rd_en      (ring_rd_en),
    .ring_rd_addr    (ring_rd_addr),
    .ring_rd_q       (ring_rd_q),
    .ev_ref_err      (ev_ref_err)
  );

  pau_search u_search (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .rq_valid        (rq_valid),
    .rq_ready        (rq_ready),
    .rq_data         (rq_data),
    .row_done        (row_done),
    .row_done_slot   (row_done_slot),
    .ld_valid        (ld_valid),
    .ld_ready        (ld_ready),
    .ld_slot         (ld_slot),
    .ld_bx           (ld_bx),
    .ld_lines        (ld_lines),
    .ld_done         (ld_done),
    .blk_swap        (blk_swap),
    .blk_pixels      (blk_pixels),
    .ring_head_valid (ring_head_valid),
    .ring_head_lines (ring_head_lines),
    .ring_head_broken(ring_head_broken),
    .ring_head_base  (ring_head_base),
    .ring_keep_from  (ring_keep_from),
    .ring_release    (ring_release),
    .ring_rd_en      (ring_rd_en),
    .ring_rd_addr    (ring_rd_addr),
    .ring_rd_q       (ring_rd_q),
    .rec_pop         (rec_pop),
    .dec_idle        (dec_idle),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .frm_snap        (frm_snap),
    .frm_tag         (frm_tag),
    .frm_has_ref     (frm_has_ref),
    .best_strobe     (best_strobe),
    .best_sad        (best_sad),
    .best_idx        (best_idx)
  );

  // BACK END
  pau_activity u_activity (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .scan_en      (scan_en),
    .act_pix_valid(act_pix_valid),
    .act_pix      (act_pix),
    .act_pix_last (act_pix_last),
    .act_valid    (act_valid),
    .act_ready    (act_ready),
    .act_var      (act_var)
  );

  pau_decision u_decision (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .scan_en       (scan_en),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .frm_snap      (frm_snap),
    .frm_tag       (frm_tag),
    .frm_has_ref   (frm_has_ref),
    .act_valid     (act_valid),
    .act_ready     (act_ready),
    .act_var       (act_var),
    .recq_valid    (recq_valid),
    .recq_data     (recq_data),
    .recq_last     (recq_last),
    .dec_idle      (dec_idle),
    .ev_frame_done (ev_frame_done),
    .ev_scene      (ev_scene),
    .st_frame_count(st_frame_count),
    .st_scene_count(st_scene_count)
  );

  pau_rec_out u_rec_out (
    .clk       (clk_core),
    .rst_n     (rst_core_sync_n),
    .scan_en   (scan_en),
    .recq_valid(recq_valid),
    .recq_data (recq_data),
    .recq_last (recq_last),
    .rec_tdata (rec_tdata),
    .rec_tvalid(rec_tvalid),
    .rec_tready(rec_tready),
    .rec_tlast (rec_tlast),
    .rec_pop   (rec_pop)
  );

  // CONTROL CLOCK
  pau_cfg u_cfg (
    .clk           (clk_ctrl),
    .rst_n         (rst_ctrl_sync_n),
    .scan_en       (scan_en),
    .cfg_awaddr    (cfg_awaddr),
    .cfg_awvalid   (cfg_awvalid),
    .cfg_awready   (cfg_awready),
    .cfg_wdata     (cfg_wdata),
    .cfg_wstrb     (cfg_wstrb),
    .cfg_wvalid    (cfg_wvalid),
    .cfg_wready    (cfg_wready),
    .cfg_bresp     (cfg_bresp),
    .cfg_bvalid    (cfg_bvalid),
    .cfg_bready    (cfg_bready),
    .cfg_araddr    (cfg_araddr),
    .cfg_arvalid   (cfg_arvalid),
    .cfg_arready   (cfg_arready),
    .cfg_rdata     (cfg_rdata),
    .cfg_rresp     (cfg_rresp),
    .cfg_rvalid    (cfg_rvalid),
    .cfg_rready    (cfg_rready),
    .cfg_irq       (cfg_irq),
    .cfg_snap      (cfg_snap),
    .cfg_snap_valid(cfg_snap_valid),
    .cfg_enable    (cfg_enable),
    .ev_pix_err    (ev_pix_err),
    .ev_ref_err    (ev_ref_err),
    .ev_frame_done (ev_frame_done),
    .ev_scene      (ev_scene),
    .st_frame_count(st_frame_count),
    .st_scene_count(st_scene_count)
  );

endmodule
