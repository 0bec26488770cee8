// Search control: block sequencing, pass schedule, ring read addresses and lane validity.
module pau_search_ctl #(
  parameter int LANES = pau_pkg::LANES,
  parameter int WORDS = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // ROW QUEUE
  input  logic                    rq_valid,
  output logic                    rq_ready,
  input  pau_pkg::row_entry_t              rq_data,
  output logic                    row_done,
  output logic                    row_done_slot,

  // BLOCK LOADER
  output logic                    ld_valid,
  input  logic                    ld_ready,
  output logic                    ld_slot,
  output logic [6:0]              ld_bx,
  output logic [3:0]              ld_lines,
  input  logic                    ld_done,
  output logic                    blk_swap,

  // RING
  input  logic                    ring_head_valid,
  input  logic [8:0]              ring_head_lines,
  input  logic                    ring_head_broken,
  input  logic [4:0]              ring_head_base,
  output logic [8:0]              ring_keep_from,
  output logic                    ring_release,
  output logic [4:0]              ring_rd_en,
  output logic [4:0][7:0]         ring_rd_addr,

  // CREDITS AND FRAME
  input  logic                    rec_pop,
  input  logic                    dec_idle,
  output pau_pkg::snapshot_t               frm_snap,
  output logic [7:0]              frm_tag,
  output logic                    frm_has_ref,

  // DATAPATH CONTROL
  output logic [WORDS-1:0][4:0]   win_bank_sel,
  output logic [3:0]              win_shift_sel,
  output logic [2:0]              win_row,
  output logic                    acc_clear,
  output logic                    tree_load,

  // PASS INFO
  output logic [LANES-1:0]        pass_mask,
  output logic                    pass_ref,
  output logic                    pass_first,
  output logic                    pass_last,
  output logic                    pass_zero,
  output logic [10:0]             pass_base_idx,
  output logic [6:0]              pass_dx,
  output logic [4:0]              pass_dy,
  output logic [6:0]              pass_bx,
  output logic [5:0]              pass_by,

  // FRAME CLOSE
  output logic                    close_valid,
  output logic                    close_short,
  output logic                    close_ref_lost,
  output logic                    close_no_ref,

  // RUNNING BEST
  input  logic                    best_strobe
);

  localparam int PASSES = (65 + LANES - 1) / LANES;   // passes per dy
  localparam int ZERO_PASS = 32 / LANES;              // pass of the dy = 0 row holding dx = 0
  localparam logic [3:0] FLIGHT = 4'd15;              // row issue to result is 12 cycles, 13 with a wire stage

  // NEXT BLOCK DESCRIPTOR
  logic       desc_valid;
  logic       desc_loaded;
  logic [6:0] desc_bx;
  logic [5:0] desc_row;
  logic       desc_slot;
  logic       desc_first;           // first block of its frame
  logic       desc_row_end;         // last block of its row
  logic       desc_has_ref;
  logic [7:0] desc_tag;
  logic [8:0] desc_need;            // reference lines the row needs
  logic       desc_top;
  logic       desc_bottom;
  logic [5:0] desc_wblk;
  logic [8:0] desc_hq;

  // LOADER REQUESTS
  // The row queue's head entry is read in place and popped once its last block
  // has been handed to the loader.
  logic [6:0] load_bx;
  logic       load_last;
  logic       ld_fire;

  assign load_last = load_bx == ({rq_data.snap.wblk, 1'b0} - 7'd1);
  assign ld_valid = rq_valid && !rq_data.close && !desc_valid;
  assign ld_slot = rq_data.slot;
  assign ld_bx = load_bx;
  assign ld_lines = rq_data.lines;
  assign ld_fire = ld_valid && ld_ready;

  // DESCRIPTOR FIELDS
  logic [8:0] entry_hq;
  logic [8:0] entry_reach;

  assign entry_hq = {rq_data.snap.hrow, 1'b0};
  assign entry_reach = {rq_data.row + 6'd2, 3'b000};

  always_ff @(posedge clk) begin
    if (ld_fire) begin
      desc_bx <= load_bx;
      desc_row <= rq_data.row;
      desc_slot <= rq_data.slot;
      desc_first <= rq_data.first && (load_bx == 7'd0);
      desc_row_end <= load_last;
      desc_has_ref <= rq_data.has_ref;
      desc_tag <= rq_data.tag;
      desc_need <= (entry_reach < entry_hq) ? entry_reach : entry_hq;
      desc_top <= rq_data.row == 6'd0;
      desc_bottom <= {rq_data.row + 6'd1, 3'b000} >= entry_hq;
      desc_wblk <= rq_data.snap.wblk;
      desc_hq <= entry_hq;
    end
  end

  // BLOCK START CONDITIONS
  logic       p_valid;
  logic [2:0] p_row;
  logic       p_last_pass;
  logic [3:0] flight;
  logic [3:0] credit;
  logic       issue_free;
  logic       lines_ok;
  logic       ref_broken;
  logic       ref_ready;
  logic       drained;
  logic       credit_ok;
  logic       block_go;
  logic       close_go;

  assign issue_free = !p_valid || ((p_row == 3'd7) && p_last_pass);
  assign lines_ok = ring_head_valid && (ring_head_lines >= desc_need);
  assign ref_broken = ring_head_valid && ring_head_broken && !lines_ok;
  assign ref_ready = !desc_has_ref || lines_ok || ref_broken;
  assign drained = !p_valid && (flight == 4'd0) && dec_idle;
  assign credit_ok = credit != 4'd0;
  assign block_go = desc_valid && desc_loaded && issue_free && credit_ok && ref_ready && (!desc_first || drained);
  assign close_go = rq_valid && rq_data.close && !desc_valid && drained && credit_ok;
  assign rq_ready = (ld_fire && load_last) || close_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_bx <= '0;
      desc_valid <= 1'b0;
      desc_loaded <= 1'b0;
      row_done <= 1'b0;
      row_done_slot <= 1'b0;
    end else begin
      row_done <= 1'b0;
      if (ld_fire) begin
        load_bx <= load_last ? 7'd0 : load_bx + 7'd1;
        desc_valid <= 1'b1;
        desc_loaded <= 1'b0;
      end else if (block_go) begin
        desc_valid <= 1'b0;
      end
      if (ld_done && desc_valid && !desc_loaded) begin
        desc_loaded <= 1'b1;
        row_done <= desc_row_end;
        row_done_slot <= desc_slot;
      end
    end
  end

  // RECORD CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 4'(pau_pkg::REC_DEPTH);
    end else begin
      credit <= credit - {3'b000, block_go || close_go} + {3'b000, rec_pop};
    end
  end

  // DRAIN COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight <= '0;
    end else if (p_valid || close_go) begin
      flight <= FLIGHT;
    end else if (flight != 4'd0) begin
      flight <= flight - 4'd1;
    end
  end

  // FRAME STATE
  // The head entry still holds the frame's first row when its first block
  // starts, because a row has at least four blocks.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frm_snap <= '0;
      frm_tag <= '0;
      frm_has_ref <= 1'b0;
      ring_keep_from <= '0;
      ring_release <= 1'b0;
      close_valid <= 1'b0;
      close_short <= 1'b0;
      close_ref_lost <= 1'b0;
      close_no_ref <= 1'b0;
    end else begin
      ring_release <= close_go && rq_data.has_ref;
      close_valid <= close_go;
      if ((block_go && desc_first) || (close_go && rq_data.first)) begin
        frm_snap <= rq_data.snap;
      end
      if (block_go && desc_first) begin
        frm_tag <= desc_tag;
        frm_has_ref <= desc_has_ref;
      end
      if (close_go && rq_data.first) begin
        frm_tag <= rq_data.tag;
        frm_has_ref <= rq_data.has_ref;
      end
      if (close_go) begin
        close_short <= rq_data.short_frame;
        close_ref_lost <= rq_data.has_ref && ring_head_valid && ring_head_broken;
        close_no_ref <= !rq_data.has_ref;
        ring_keep_from <= '0;
      end else if (block_go) begin
        ring_keep_from <= (desc_has_ref && (desc_row != 6'd0)) ? {desc_row - 6'd1, 3'b000} : 9'd0;
      end
    end
  end

  // PASS COUNTERS
  logic [2:0]  p_pass;              // pass within the dy row
  logic [4:0]  p_dy;                // dy + 8
  logic [6:0]  p_dx;                // dx0 + 32
  logic [10:0] p_row_idx;           // (dy + 8) * 65
  logic        p_block_start;
  logic        p_first_pass;
  logic        p_zero_pass;

  assign p_first_pass = (p_dy == 5'd0) && (p_pass == 3'd0);
  assign p_last_pass = (p_dy == 5'd16) && (p_pass == 3'(PASSES - 1));
  assign p_zero_pass = (p_dy == 5'd8) && (p_pass == 3'(ZERO_PASS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
      p_row <= '0;
      p_pass <= '0;
      p_dy <= '0;
      p_dx <= '0;
      p_row_idx <= '0;
      p_block_start <= 1'b0;
    end else if (block_go) begin
      p_valid <= 1'b1;
      p_row <= '0;
      p_pass <= '0;
      p_dy <= '0;
      p_dx <= '0;
      p_row_idx <= '0;
      p_block_start <= 1'b1;
    end else if (p_valid) begin
      p_block_start <= 1'b0;
      p_row <= p_row + 3'd1;
      if (p_row == 3'd7) begin
        if (p_last_pass) begin
          p_valid <= 1'b0;
        end
        if (p_pass == 3'(PASSES - 1)) begin
          p_pass <= '0;
          p_dx <= '0;
          p_dy <= p_dy + 5'd1;
          p_row_idx <= p_row_idx + 11'd65;
        end else begin
          p_pass <= p_pass + 3'd1;
          p_dx <= p_dx + 7'(LANES);
        end
      end
    end
  end

  // BLOCK REGISTERS
  logic        b_ref;
  logic [6:0]  b_bx;
  logic [5:0]  b_by;
  logic        b_top;
  logic        b_bottom;
  logic [4:0]  b_base;
  logic [4:0]  b_line_last;         // Hq - 1, low bits for the slot
  logic [9:0]  b_line_limit;        // Hq + 7, the last line in the offset-by-8 count
  logic [5:0]  b_word_last;         // WBLK - 1
  logic [6:0]  b_word_limit;        // WBLK + 1, the last word in the offset-by-2 count
  logic [10:0] b_right;             // 16 WBLK + 24

  always_ff @(posedge clk) begin
    if (block_go) begin
      b_ref <= desc_has_ref && lines_ok;
      b_bx <= desc_bx;
      b_by <= desc_row;
      b_top <= desc_top;
      b_bottom <= desc_bottom;
      b_base <= ring_head_base;
      b_line_last <= desc_hq[4:0] - 5'd1;
      b_line_limit <= {1'b0, desc_hq} + 10'd7;
      b_word_last <= desc_wblk - 6'd1;
      b_word_limit <= {1'b0, desc_wblk} + 7'd1;
      b_right <= {1'b0, desc_wblk, 4'b0000} + 11'd24;
    end
  end

  // ISSUE STAGE 1: LINE, SPAN START AND PASS INDEX
  logic        q1_valid;
  logic [2:0]  q1_row;
  logic        q1_first_row;
  logic        q1_last_row;
  logic        q1_block_start;
  logic        q1_ref;
  logic        q1_first_pass;
  logic        q1_last_pass;
  logic        q1_zero_pass;
  logic [6:0]  q1_bx;
  logic [5:0]  q1_by;
  logic [6:0]  q1_dx;
  logic [4:0]  q1_dy;
  logic [10:0] q1_idx;
  logic [9:0]  q1_line8;            // reference line + 8
  logic [10:0] q1_x32;              // first window pixel + 32
  logic        q1_dy_ok;
  logic [4:0]  q1_base;
  logic [4:0]  q1_line_last;
  logic [9:0]  q1_line_limit;
  logic [5:0]  q1_word_last;
  logic [6:0]  q1_word_limit;
  logic [10:0] q1_right;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q1_valid <= 1'b0;
    end else begin
      q1_valid <= p_valid;
    end
  end

  always_ff @(posedge clk) begin
    q1_row <= p_row;
    q1_first_row <= p_row == 3'd0;
    q1_last_row <= p_row == 3'd7;
    q1_block_start <= p_block_start;
    q1_ref <= b_ref;
    q1_first_pass <= p_first_pass;
    q1_last_pass <= p_last_pass;
    q1_zero_pass <= p_zero_pass;
    q1_bx <= b_bx;
    q1_by <= b_by;
    q1_dx <= p_dx;
    q1_dy <= p_dy;
    q1_idx <= p_row_idx + {4'b0000, p_dx};
    q1_line8 <= {1'b0, b_by, p_row} + {5'b00000, p_dy};
    q1_x32 <= {1'b0, b_bx, 3'b000} + {4'b0000, p_dx};
    q1_dy_ok <= !(b_top && (p_dy < 5'd8)) && !(b_bottom && (p_dy > 5'd8));
    q1_base <= b_base;
    q1_line_last <= b_line_last;
    q1_line_limit <= b_line_limit;
    q1_word_last <= b_word_last;
    q1_word_limit <= b_word_limit;
    q1_right <= b_right;
  end

  // ISSUE STAGE 2: CLAMPED LINE AND WORDS
  logic                  q2_valid;
  logic [2:0]            q2_row;
  logic                  q2_first_row;
  logic                  q2_last_row;
  logic                  q2_block_start;
  logic                  q2_ref;
  logic                  q2_first_pass;
  logic                  q2_last_pass;
  logic                  q2_zero_pass;
  logic [6:0]            q2_bx;
  logic [5:0]            q2_by;
  logic [6:0]            q2_dx;
  logic [4:0]            q2_dy;
  logic [10:0]           q2_idx;
  logic [4:0]            q2_line;          // clamped line, low bits for the slot
  logic [WORDS-1:0][5:0] q2_word;
  logic [1:0]            q2_shift;
  logic [10:0]           q2_x32;
  logic [11:0]           q2_room;   // lanes that still fit at the right edge, signed
  logic                  q2_dy_ok;
  logic [4:0]            q2_base;

  logic [WORDS-1:0][6:0] word2;     // word index + 2

  always_comb begin
    for (int p = 0; p < WORDS; p++) begin
      word2[p] = q1_x32[10:4] + 7'(p);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q2_valid <= 1'b0;
    end else begin
      q2_valid <= q1_valid;
    end
  end

  always_ff @(posedge clk) begin
    q2_row <= q1_row;
    q2_first_row <= q1_first_row;
    q2_last_row <= q1_last_row;
    q2_block_start <= q1_block_start;
    q2_ref <= q1_ref;
    q2_first_pass <= q1_first_pass;
    q2_last_pass <= q1_last_pass;
    q2_zero_pass <= q1_zero_pass;
    q2_bx <= q1_bx;
    q2_by <= q1_by;
    q2_dx <= q1_dx;
    q2_dy <= q1_dy;
    q2_idx <= q1_idx;
    if (q1_line8 < 10'd8) begin
      q2_line <= '0;
    end else if (q1_line8 > q1_line_limit) begin
      q2_line <= q1_line_last;
    end else begin
      q2_line <= q1_line8[4:0] - 5'd8;
    end
    for (int p = 0; p < WORDS; p++) begin
      if (word2[p] < 7'd2) begin
        q2_word[p] <= '0;
      end else if (word2[p] > q1_word_limit) begin
        q2_word[p] <= q1_word_last;
      end else begin
        q2_word[p] <= 6'(word2[p] - 7'd2);
      end
    end
    q2_shift <= q1_x32[3:2];
    q2_x32 <= q1_x32;
    q2_room <= {1'b0, q1_right} - {1'b0, q1_x32};
    q2_dy_ok <= q1_dy_ok;
    q2_base <= q1_base;
  end

  // LANE VALIDITY
  // Lane j holds dx = dx0 + j. Its block must lie inside the padded picture
  // and dx must not pass +32.
  logic [LANES-1:0] mask;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      mask[j] = q2_dy_ok
        && (q2_x32 >= 11'(32 - j))
        && ($signed(q2_room) >= $signed(12'(j)))
        && (q2_dx <= 7'(64 - j));
    end
  end

  // READ ADDRESSES
  // Words w map to bank w % 5 at address slot * 8 + w / 5. Two clamped words
  // that meet in one bank are the same word, so one read serves both.
  logic [4:0]             slot;
  logic [WORDS-1:0][2:0]  word_bank;
  logic [WORDS-1:0][2:0]  word_high;
  logic [WORDS-1:0][4:0]  bank_hit;
  logic [4:0]             read_en;
  logic [4:0][7:0]        read_addr;

  assign slot = q2_base + q2_line;

  always_comb begin
    read_en = '0;
    read_addr = '0;
    for (int p = 0; p < WORDS; p++) begin
      word_bank[p] = 3'(q2_word[p] % 6'd5);
      word_high[p] = 3'(q2_word[p] / 6'd5);
      for (int b = 0; b < 5; b++) begin
        bank_hit[p][b] = word_bank[p] == 3'(b);
        if (bank_hit[p][b]) begin
          read_en[b] = q2_valid && q2_ref;
          read_addr[b] = {slot, word_high[p]};
        end
      end
    end
  end

  // ADDRESS REGISTER (cycle n of the pipeline)
  logic                  a_valid;
  logic                  a_first_row;
  logic                  a_last_row;
  logic                  a_block_start;
  logic                  a_ref;
  logic [2:0]            a_row;
  logic [WORDS-1:0][4:0] a_bank_sel;
  logic [3:0]            a_shift_sel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_rd_en <= '0;
      a_valid <= 1'b0;
    end else begin
      ring_rd_en <= read_en;
      a_valid <= q2_valid;
    end
  end

  always_ff @(posedge clk) begin
    ring_rd_addr <= read_addr;
    a_first_row <= q2_first_row;
    a_last_row <= q2_last_row;
    a_block_start <= q2_block_start;
    a_ref <= q2_ref;
    a_row <= q2_row;
    a_bank_sel <= bank_hit;
    a_shift_sel <= 4'b0001 << q2_shift;
  end

  // PASS REGISTERS
  // Written as a pass's last row enters the address register. They then hold
  // for at least eight cycles, which covers the tree's first half at n+6.
  always_ff @(posedge clk) begin
    if (q2_valid && q2_last_row) begin
      pass_mask <= mask;
      pass_ref <= q2_ref;
      pass_first <= q2_first_pass;
      pass_last <= q2_last_pass;
      pass_zero <= q2_zero_pass;
      pass_base_idx <= q2_idx;
      pass_dx <= q2_dx;
      pass_dy <= q2_dy;
      pass_bx <= q2_bx;
      pass_by <= q2_by;
    end
  end

  // ROW PIPELINE FLAGS (cycles n+1 to n+6)
  logic [5:1]            s_first;
  logic [6:1]            s_last;
  logic                  s1_swap;
  logic [2:1][2:0]       s_row;
  logic [2:1][WORDS-1:0][4:0] s_bank_sel;
  logic [2:1][3:0]       s_shift_sel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_first <= '0;
      s_last <= '0;
      s1_swap <= 1'b0;
    end else begin
      s_first <= {s_first[4:1], a_valid && a_first_row};
      s_last <= {s_last[5:1], a_valid && a_last_row};
      s1_swap <= a_valid && a_block_start;
    end
  end

  always_ff @(posedge clk) begin
    s_row[1] <= a_row;
    s_row[2] <= s_row[1];
    s_bank_sel[1] <= a_bank_sel;
    s_bank_sel[2] <= s_bank_sel[1];
    s_shift_sel[1] <= a_shift_sel;
    s_shift_sel[2] <= s_shift_sel[1];
  end

  // The working block changes after the previous block's last row has taken
  // its current row at n+2, and before the new block's first row takes its own.
  assign blk_swap = s1_swap;
  assign win_bank_sel = s_bank_sel[2];
  assign win_shift_sel = s_shift_sel[2];
  assign win_row = s_row[2];
  assign acc_clear = s_first[5];
  assign tree_load = s_last[6];

  // PASS LATENCY CHECK
  // Bit i of pass_age marks a pass whose last read address was in the address
  // register i + 1 cycles ago and whose best register write has not come yet.
  logic       pass_sent;
  logic [9:0] pass_age;
  logic [9:0] pass_wait;
  logic       pass_matched;

  assign pass_sent = a_valid && a_last_row && a_ref;

  always_comb begin
    pass_wait = pass_age;
    pass_matched = 1'b0;
    for (int i = 9; i >= 0; i--) begin
      if (best_strobe && !pass_matched && pass_age[i]) begin
        pass_wait[i] = 1'b0;
        pass_matched = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_age <= '0;
    end else begin
      pass_age <= {pass_wait[8:0], pass_sent};
    end
  end

  // Checked only once the synchronized reset is a known 1, so a four-state start is not a miss.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !pass_wait[9]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !best_strobe || pass_matched);

endmodule
