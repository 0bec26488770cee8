// Motion search of each block against the reference ring.
module pau_search #(
  parameter int LANES = pau_pkg::LANES
) (
  input  logic               clk,
  input  logic               rst_n,

  // ROW QUEUE
  input  logic               rq_valid,
  output logic               rq_ready,
  input  pau_pkg::row_entry_t         rq_data,
  output logic               row_done,
  output logic               row_done_slot,

  // BLOCK LOADER
  output logic               ld_valid,
  input  logic               ld_ready,
  output logic               ld_slot,
  output logic [6:0]         ld_bx,
  output logic [3:0]         ld_lines,
  input  logic               ld_done,
  output logic               blk_swap,
  input  logic [511:0]       blk_pixels,

  // RING
  input  logic               ring_head_valid,
  input  logic [8:0]         ring_head_lines,
  input  logic               ring_head_broken,
  input  logic [4:0]         ring_head_base,
  output logic [8:0]         ring_keep_from,
  output logic               ring_release,
  output logic [4:0]         ring_rd_en,
  output logic [4:0][7:0]    ring_rd_addr,
  input  logic [4:0][127:0]  ring_rd_q,

  // RECORDS AND DECISION
  input  logic               rec_pop,
  input  logic               dec_idle,
  output logic               res_valid,
  output pau_pkg::result_t            res_data,
  output pau_pkg::snapshot_t          frm_snap,
  output logic [7:0]         frm_tag,
  output logic               frm_has_ref,

  // RUNNING BEST
  output logic               best_strobe,
  output logic [13:0]        best_sad,
  output logic [10:0]        best_idx
);

  // The window starts 0, 4, 8 or 12 pixels into its first word, or only 0 or 8
  // when LANES is a multiple of eight.
  localparam int SHIFT_MAX = (LANES % 8 == 0) ? 8 : 12;
  localparam int WORDS = (SHIFT_MAX + LANES + 7 + 15) / 16;

  // CONTROL TO DATAPATH
  logic [WORDS-1:0][4:0]   win_bank_sel;
  logic [3:0]              win_shift_sel;
  logic [2:0]              win_row;
  logic                    acc_clear;
  logic                    tree_load;
  logic [LANES-1:0]        pass_mask;
  logic                    pass_ref;
  logic                    pass_first;
  logic                    pass_last;
  logic                    pass_zero;
  logic [10:0]             pass_base_idx;
  logic [6:0]              pass_dx;
  logic [4:0]              pass_dy;
  logic [6:0]              pass_bx;
  logic [5:0]              pass_by;
  logic                    close_valid;
  logic                    close_short;
  logic                    close_ref_lost;
  logic                    close_no_ref;

  // LANE DATA
  logic [LANES-1:0][63:0]  lane_diff;
  logic [LANES-1:0][13:0]  lane_acc;

  pau_search_ctl #(
    .LANES(LANES),
    .WORDS(WORDS)
  ) u_search_ctl (
    .clk             (clk),
    .rst_n           (rst_n),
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
    .ring_head_valid (ring_head_valid),
    .ring_head_lines (ring_head_lines),
    .ring_head_broken(ring_head_broken),
    .ring_head_base  (ring_head_base),
    .ring_keep_from  (ring_keep_from),
    .ring_release    (ring_release),
    .ring_rd_en      (ring_rd_en),
    .ring_rd_addr    (ring_rd_addr),
    .rec_pop         (rec_pop),
    .dec_idle        (dec_idle),
    .frm_snap        (frm_snap),
    .frm_tag         (frm_tag),
    .frm_has_ref     (frm_has_ref),
    .win_bank_sel    (win_bank_sel),
    .win_shift_sel   (win_shift_sel),
    .win_row         (win_row),
    .acc_clear       (acc_clear),
    .tree_load       (tree_load),
    .pass_mask       (pass_mask),
    .pass_ref        (pass_ref),
    .pass_first      (pass_first),
    .pass_last       (pass_last),
    .pass_zero       (pass_zero),
    .pass_base_idx   (pass_base_idx),
    .pass_dx         (pass_dx),
    .pass_dy         (pass_dy),
    .pass_bx         (pass_bx),
    .pass_by         (pass_by),
    .close_valid     (close_valid),
    .close_short     (close_short),
    .close_ref_lost  (close_ref_lost),
    .close_no_ref    (close_no_ref),
    .best_strobe     (best_strobe)
  );

  pau_window #(
    .LANES(LANES),
    .WORDS(WORDS)
  ) u_window (
    .clk       (clk),
    .ring_rd_q (ring_rd_q),
    .bank_sel  (win_bank_sel),
    .shift_sel (win_shift_sel),
    .row_sel   (win_row),
    .blk_pixels(blk_pixels),
    .lane_diff (lane_diff)
  );

  // LANES
  pau_lane u_lane [LANES-1:0] (
    .clk      (clk),
    .diff     (lane_diff),
    .acc_clear(acc_clear),
    .acc      (lane_acc)
  );

  pau_cmp_tree #(
    .LANES(LANES)
  ) u_cmp_tree (
    .clk           (clk),
    .rst_n         (rst_n),
    .lane_acc      (lane_acc),
    .tree_load     (tree_load),
    .pass_mask     (pass_mask),
    .pass_ref      (pass_ref),
    .pass_first    (pass_first),
    .pass_last     (pass_last),
    .pass_zero     (pass_zero),
    .pass_base_idx (pass_base_idx),
    .pass_dx       (pass_dx),
    .pass_dy       (pass_dy),
    .pass_bx       (pass_bx),
    .pass_by       (pass_by),
    .close_valid   (close_valid),
    .close_short   (close_short),
    .close_ref_lost(close_ref_lost),
    .close_no_ref  (close_no_ref),
    .best_strobe   (best_strobe),
    .best_sad      (best_sad),
    .best_idx      (best_idx),
    .res_valid     (res_valid),
    .res_data      (res_data)
  );

endmodule
