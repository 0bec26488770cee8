// Four-by-four luma decimator with the decimated stream and the row queue.
module pau_decim
  import pau_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // BEATS FROM THE PIXEL INPUT
  input  logic         px_valid,
  output logic         px_ready,
  input  logic [63:0]  px_data,
  input  logic         px_sof,
  input  logic         px_eol,
  input  logic         px_eof,
  input  logic         px_cut,
  input  snapshot_t    px_snap,

  // DECIMATED LINES
  output logic [127:0] dec_tdata,
  output logic         dec_tvalid,
  input  logic         dec_tready,
  output logic [8:0]   dec_tuser,
  output logic         dec_tlast,

  // CURRENT BUFFER WRITE
  output logic         cb_wr_valid,
  output logic         cb_wr_slot,
  output logic [2:0]   cb_wr_line,
  output logic [5:0]   cb_wr_word,
  output logic [127:0] cb_wr_data,

  // ROW QUEUE
  output logic         rq_valid,
  input  logic         rq_ready,
  output row_entry_t   rq_data,
  input  logic         row_done,
  input  logic         row_done_slot,

  // REFERENCE REQUEST
  output logic         rreq_valid,
  input  logic         rreq_ready,
  output logic [31:0]  rreq_number,
  output logic [5:0]   rreq_wblk,
  output logic [7:0]   rreq_hrow
);

  typedef enum logic [2:0] {
    ST_IDLE  = 3'd0,                   // no frame open, start of frame expected
    ST_OPEN  = 3'd1,                   // taking beats
    ST_DRAIN = 3'd2,                   // sums pipeline empties after an event beat
    ST_SLOT  = 3'd3,                   // next row's slot still busy
    ST_READ  = 3'd4,                   // quarter line read back to dec_ and the buffer
    ST_ROW   = 3'd5,                   // ROW entry push
    ST_CLOSE = 3'd6                    // CLOSE entry push
  } state_t;

  state_t      state;
  state_t      state_d;
  logic        take;
  logic        beat_in;
  logic        sof_take;

  assign take = px_valid & px_ready;
  assign beat_in = take & !px_cut;
  assign sof_take = take & px_sof;

  // FRAME STATE
  logic [5:0]  frame_wblk;
  logic [7:0]  frame_hrow;
  logic [31:0] frame_number;
  logic        frame_has_ref;
  logic        frame_first;            // next entry is the frame's first
  logic        frame_open;
  logic [1:0]  frame_entry;            // snapshot table entry of the open frame
  logic        event_cut;
  logic        event_last;
  logic [8:0]  qline;                  // quarter line being built
  logic [1:0]  line_phase;             // input line within the quarter line
  logic        next_slot;
  logic [1:0]  slot_busy;
  logic [31:0] number_count;
  logic        prev_whole;
  logic [5:0]  prev_wblk;
  logic [7:0]  prev_hrow;
  logic [31:0] prev_number;
  logic        has_ref_now;

  assign has_ref_now = prev_whole && (px_snap.wblk == prev_wblk) && (px_snap.hrow == prev_hrow);

  // SNAPSHOT TABLE
  // Queue entries share one snapshot per frame. A table entry is free when
  // neither the open frame nor a queued entry points at it, and a start of
  // frame waits for a free one.
  snapshot_t   snap_table [3];
  logic [2:0]  table_used;
  logic        table_free;
  logic [1:0]  table_pick;
  logic [2:0]  rq_held;                // queue positions holding an entry
  logic [1:0]  rq_entry_of [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      table_used[i] = frame_open && frame_entry == 2'(i);
      for (int q = 0; q < 3; q++) begin
        if (rq_held[q] && rq_entry_of[q] == 2'(i))
          table_used[i] = 1'b1;
      end
    end
  end

  assign table_free = !(&table_used);
  assign table_pick = !table_used[0] ? 2'd0 : !table_used[1] ? 2'd1 : 2'd2;

  for (genvar i = 0; i < 3; i++) begin : g_table
    logic      gclk;
    snapshot_t entry;

    pau_clock_gate u_gate (
      .clk    (clk),
      .en     ((sof_take && table_pick == 2'(i)) || !rst_n),
      .test_en(scan_en),
      .gclk   (gclk)
    );

    always_ff @(posedge gclk) begin
      entry <= px_snap;
    end

    assign snap_table[i] = entry;
  end

  // The frame number counter has no reset, so that no reset restarts the numbers of
  // frames that the memory agent may still hold. Its value after power-up is arbitrary.
  always_ff @(posedge clk) begin
    if (rst_n && sof_take)
      number_count <= number_count + 32'd1;
  end

  // HORIZONTAL SUMS
  logic [9:0]  hsum0;
  logic [9:0]  hsum1;

  assign hsum0 = 10'(px_data[7:0]) + 10'(px_data[15:8]) + 10'(px_data[23:16]) + 10'(px_data[31:24]);
  assign hsum1 = 10'(px_data[39:32]) + 10'(px_data[47:40]) + 10'(px_data[55:48]) + 10'(px_data[63:56]);

  // SUMS WORD ASSEMBLY
  // Five sums a word and two a beat: the word boundary falls inside every
  // fifth beat (phase 2), whose second sum opens the next word.
  logic [2:0]  phase;
  logic [6:0]  word;
  logic [9:0]  assembly [4];
  logic        flush_pending;            // partial word left by a line ending at phase 2
  logic [6:0]  flush_addr;
  logic [1:0]  flush_type;
  logic        word_full;
  logic        sums_read;
  logic [6:0]  sums_read_addr;
  logic        s2_load;
  logic [1:0]  s2_type_d;
  logic [6:0]  s2_addr_d;
  logic [9:0]  s2_h_d [5];

  assign word_full = (phase == 3'd2) || (phase == 3'd4) || px_eol;

  always_comb begin
    s2_load = 1'b0;
    s2_type_d = line_phase;
    s2_addr_d = word;
    for (int k = 0; k < 4; k++)
      s2_h_d[k] = assembly[k];
    s2_h_d[4] = hsum1;
    if (flush_pending) begin
      s2_load = 1'b1;
      s2_type_d = flush_type;
      s2_addr_d = flush_addr;
    end else if (beat_in && word_full) begin
      s2_load = 1'b1;
      case (phase)
        3'd0: begin
          s2_h_d[0] = hsum0;
          s2_h_d[1] = hsum1;
        end
        3'd1: begin
          s2_h_d[2] = hsum0;
          s2_h_d[3] = hsum1;
        end
        3'd2: begin
          s2_h_d[4] = hsum0;
        end
        3'd3: begin
          s2_h_d[1] = hsum0;
          s2_h_d[2] = hsum1;
        end
        default: begin
          s2_h_d[3] = hsum0;
          s2_h_d[4] = hsum1;
        end
      endcase
    end
  end

  // Line 4j writes fresh sums and reads nothing.
  always_comb begin
    sums_read = 1'b0;
    sums_read_addr = word;
    if (flush_pending) begin
      sums_read = (flush_type != 2'd0);
      sums_read_addr = flush_addr;
    end else if (beat_in && word_full) begin
      sums_read = (line_phase != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_in) begin
      case (phase)
        3'd0: begin
          assembly[0] <= hsum0;
          assembly[1] <= hsum1;
        end
        3'd1: begin
          assembly[2] <= hsum0;
          assembly[3] <= hsum1;
        end
        3'd2: begin
          assembly[0] <= hsum1;
        end
        3'd3: begin
          assembly[1] <= hsum0;
          assembly[2] <= hsum1;
        end
        default: begin
        end
      endcase
    end
  end

  // SUMS PIPELINE
  // s2: the macro returns the old sums; s3: new sums; write: macro write port.
  logic        s2_valid;
  logic [1:0]  s2_type;
  logic [6:0]  s2_addr;
  logic [9:0]  s2_h [5];
  logic        s3_valid;
  logic [1:0]  s3_type;
  logic [6:0]  s3_addr;
  logic [11:0] s3_sum [5];
  logic [11:0] s3_sum_d [5];
  logic        wr_valid;
  logic        wr_valid_d;
  logic [6:0]  wr_addr;
  logic [6:0]  wr_addr_d;
  logic [63:0] wr_data;
  logic [63:0] wr_data_d;
  logic [63:0] sums_rdata;
  logic        s2_gclk;
  logic        s3_gclk;
  logic        wr_gclk;

  pau_clock_gate u_s2_gate (
    .clk    (clk),
    .en     (s2_load || !rst_n),
    .test_en(scan_en),
    .gclk   (s2_gclk)
  );

  always_ff @(posedge s2_gclk) begin
    s2_type <= s2_type_d;
    s2_addr <= s2_addr_d;
    for (int k = 0; k < 5; k++)
      s2_h[k] <= s2_h_d[k];
  end

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      if (s2_type == 2'd0)
        s3_sum_d[k] = 12'(s2_h[k]);
      else
        s3_sum_d[k] = sums_rdata[12*k +: 12] + 12'(s2_h[k]);
    end
  end

  pau_clock_gate u_s3_gate (
    .clk    (clk),
    .en     (s2_valid || !rst_n),
    .test_en(scan_en),
    .gclk   (s3_gclk)
  );

  always_ff @(posedge s3_gclk) begin
    s3_type <= s2_type;
    s3_addr <= s2_addr;
    for (int k = 0; k < 5; k++)
      s3_sum[k] <= s3_sum_d[k];
  end

  // PIXEL PACKING
  // Line 4j+3 rounds its five sums and packs the quarter pixels eight to a
  // word back into the sums macro. Packed word m never overtakes a sums word
  // still to be read in that line, because 8m + 7 <= 5a + 4 gives m < a.
  logic [2:0]  pack_pos;
  logic [6:0]  pack_word;
  logic [7:0]  pack_buf [8];
  logic [7:0]  pack_buf_d [8];
  logic [7:0]  pack_merged [8];
  logic [7:0]  quarter_pix [5];
  logic        pack_step;
  logic        pack_full;
  logic        pack_gclk;

  assign pack_step = s3_valid && (s3_type == 2'd3);
  assign pack_full = (pack_pos >= 3'd3);

  always_comb begin
    for (int k = 0; k < 5; k++)
      quarter_pix[k] = s3_sum[k][11:4] + 8'(s3_sum[k][3]);
    for (int i = 0; i < 8; i++) begin
      logic [2:0] offset;
      logic [7:0] incoming;
      offset = 3'(i) - pack_pos;
      case (offset)
        3'd0: incoming = quarter_pix[0];
        3'd1: incoming = quarter_pix[1];
        3'd2: incoming = quarter_pix[2];
        3'd3: incoming = quarter_pix[3];
        3'd4: incoming = quarter_pix[4];
        default: incoming = pack_buf[i];
      endcase
      pack_buf_d[i] = incoming;
      pack_merged[i] = (3'(i) >= pack_pos) ? incoming : pack_buf[i];
    end
  end

  pau_clock_gate u_pack_gate (
    .clk    (clk),
    .en     (pack_step || !rst_n),
    .test_en(scan_en),
    .gclk   (pack_gclk)
  );

  always_ff @(posedge pack_gclk) begin
    for (int i = 0; i < 8; i++)
      pack_buf[i] <= pack_buf_d[i];
  end

  always_comb begin
    wr_valid_d = 1'b0;
    wr_addr_d = s3_addr;
    wr_data_d = {4'd0, s3_sum[4], s3_sum[3], s3_sum[2], s3_sum[1], s3_sum[0]};
    if (pack_step) begin
      wr_valid_d = pack_full;
      wr_addr_d = pack_word;
      for (int i = 0; i < 8; i++)
        wr_data_d[8*i +: 8] = pack_merged[i];
    end else if (s3_valid) begin
      wr_valid_d = 1'b1;
    end
  end

  pau_clock_gate u_wr_gate (
    .clk    (clk),
    .en     (wr_valid_d || !rst_n),
    .test_en(scan_en),
    .gclk   (wr_gclk)
  );

  always_ff @(posedge wr_gclk) begin
    wr_addr <= wr_addr_d;
    wr_data <= wr_data_d;
  end

  // READ BACK
  // A finished quarter line goes out only after its last input beat, so a
  // cut frame never sends part of a quarter line.
  logic [6:0]  read_index;
  logic [6:0]  read_last;
  logic        read_all;
  logic        read_issue;
  logic        read_room;
  logic        ret_valid;
  logic        ret_odd;
  logic [5:0]  ret_word;
  logic [63:0] low_half;
  logic        low_gclk;
  logic        word_push;
  logic        hold_valid;
  logic        word_sof;
  logic        word_last;

  assign read_last = {frame_wblk, 1'b0} - 7'd1;
  assign read_room = (2'(hold_valid) + 2'(dec_tvalid) + 2'(ret_valid && ret_odd)) <= 2'd1;
  assign read_issue = (state == ST_READ) && !read_all && (read_index[0] || read_room);
  assign word_push = ret_valid && ret_odd;
  assign word_sof = (qline == 9'd0) && (ret_word == 6'd0);
  assign word_last = (ret_word == frame_wblk - 6'd1);

  pau_clock_gate u_low_gate (
    .clk    (clk),
    .en     ((ret_valid && !ret_odd) || !rst_n),
    .test_en(scan_en),
    .gclk   (low_gclk)
  );

  always_ff @(posedge low_gclk) begin
    low_half <= sums_rdata;
  end

  // SUMS MACRO
  pau_sram_2p u_psum (
    .clk  (clk),
    .ren  (sums_read || read_issue),
    .raddr(read_issue ? read_index : sums_read_addr),
    .rdata(sums_rdata),
    .wen  (wr_valid),
    .waddr(wr_addr),
    .wdata(wr_data)
  );

  // OUTPUT BUFFER
  // One word waits in the hold register behind the port register. The
  // current buffer takes its write from the hold register in the cycle after
  // the push, before the next push can come.
  typedef struct packed {
    logic [8:0]   user;
    logic         last;
    logic [127:0] data;
  } out_beat_t;

  out_beat_t   hold;
  logic [7:0]  tag_field;
  logic        hold_gclk;
  logic        out_load;
  logic        port_gclk;

  assign out_load = hold_valid && (!dec_tvalid || dec_tready);

  // NUMBER FIELDS
  // The second word of quarter line 0 and the first two of quarter line 1 carry the upper
  // bytes of the frame number in the tag field; every other word carries the tag.
  always_comb begin
    tag_field = frame_number[7:0];
    if (qline == 9'd0 && ret_word == 6'd1)
      tag_field = frame_number[15:8];
    else if (qline == 9'd1 && ret_word == 6'd0)
      tag_field = frame_number[23:16];
    else if (qline == 9'd1 && ret_word == 6'd1)
      tag_field = frame_number[31:24];
  end

  pau_clock_gate u_hold_gate (
    .clk    (clk),
    .en     (word_push || !rst_n),
    .test_en(scan_en),
    .gclk   (hold_gclk)
  );

  always_ff @(posedge hold_gclk) begin
    hold.user <= {tag_field, word_sof};
    hold.last <= word_last;
    hold.data <= {sums_rdata, low_half};
    cb_wr_slot <= next_slot;
    cb_wr_line <= qline[2:0];
    cb_wr_word <= ret_word;
  end

  assign cb_wr_data = hold.data;

  pau_clock_gate u_port_gate (
    .clk    (clk),
    .en     (out_load || !rst_n),
    .test_en(scan_en),
    .gclk   (port_gclk)
  );

  always_ff @(posedge port_gclk) begin
    dec_tdata <= hold.data;
    dec_tuser <= hold.user;
    dec_tlast <= hold.last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      dec_tvalid <= 1'b0;
    end else begin
      if (word_push)
        hold_valid <= 1'b1;
      else if (out_load)
        hold_valid <= 1'b0;
      if (out_load)
        dec_tvalid <= 1'b1;
      else if (dec_tready)
        dec_tvalid <= 1'b0;
    end
  end

  // ROW QUEUE
  typedef struct packed {
    logic         close;
    logic         first;
    logic         short_frame;
    logic         has_ref;
    logic [7:0]   tag;
    logic [5:0]   row;
    logic         slot;
    logic [3:0]   lines;
    logic [1:0]   snap_entry;
  } queue_entry_t;

  queue_entry_t rq_mem [3];
  queue_entry_t rq_in;
  queue_entry_t rq_head;
  logic [1:0]   rq_wptr;
  logic [1:0]   rq_rptr;
  logic [2:0]   rq_held_d;
  logic         rq_push;
  logic         rq_pop;

  assign rq_push = ((state == ST_ROW) || (state == ST_CLOSE)) && !(&rq_held);
  assign rq_pop = rq_valid && rq_ready;

  always_comb begin
    rq_in.close = (state == ST_CLOSE);
    rq_in.first = frame_first;
    rq_in.short_frame = (state == ST_CLOSE) && event_cut;
    rq_in.has_ref = frame_has_ref;
    rq_in.tag = frame_number[7:0];
    rq_in.row = (state == ST_CLOSE) ? 6'd0 : qline[8:3];
    rq_in.slot = next_slot;
    rq_in.lines = (state == ST_CLOSE) ? 4'd0 : {1'b0, qline[2:0]} + 4'd1;
    rq_in.snap_entry = frame_entry;
  end

  always_comb begin
    case (rq_rptr)
      2'd1: rq_head = rq_mem[1];
      2'd2: rq_head = rq_mem[2];
      default: rq_head = rq_mem[0];
    endcase
  end

  always_comb begin
    rq_data.close = rq_head.close;
    rq_data.first = rq_head.first;
    rq_data.short_frame = rq_head.short_frame;
    rq_data.has_ref = rq_head.has_ref;
    rq_data.tag = rq_head.tag;
    rq_data.row = rq_head.row;
    rq_data.slot = rq_head.slot;
    rq_data.lines = rq_head.lines;
    case (rq_head.snap_entry)
      2'd1: rq_data.snap = snap_table[1];
      2'd2: rq_data.snap = snap_table[2];
      default: rq_data.snap = snap_table[0];
    endcase
  end

  for (genvar q = 0; q < 3; q++) begin : g_rq
    assign rq_entry_of[q] = rq_mem[q].snap_entry;
  end

  always_comb begin
    for (int q = 0; q < 3; q++) begin
      rq_held_d[q] = rq_held[q];
      if (rq_push && rq_wptr == 2'(q))
        rq_held_d[q] = 1'b1;
      else if (rq_pop && rq_rptr == 2'(q))
        rq_held_d[q] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 3; q++) begin
      if (!rst_n)
        rq_mem[q] <= '0;
      else if (rq_push && rq_wptr == 2'(q))
        rq_mem[q] <= rq_in;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_wptr <= '0;
      rq_rptr <= '0;
      rq_held <= '0;
      rq_valid <= 1'b0;
    end else begin
      rq_held <= rq_held_d;
      rq_valid <= (rq_held_d != 3'd0);
      if (rq_push)
        rq_wptr <= (rq_wptr == 2'd2) ? 2'd0 : rq_wptr + 2'd1;
      if (rq_pop)
        rq_rptr <= (rq_rptr == 2'd2) ? 2'd0 : rq_rptr + 2'd1;
    end
  end

  // CONTROL
  logic pipe_empty;
  logic event_beat;
  logic read_done;
  logic row_end;
  logic slot_take;
  logic slot_drop;
  logic ready_d;
  logic rreq_done;

  assign pipe_empty = !flush_pending && !s2_valid && !s3_valid && !wr_valid;
  assign event_beat = px_cut || (px_eol && line_phase == 2'd3);
  assign read_done = read_all && !ret_valid;
  assign row_end = (qline[2:0] == 3'd7) || event_last;
  assign slot_take = (state == ST_SLOT) && !slot_busy[next_slot];
  assign slot_drop = (state == ST_DRAIN) && pipe_empty && event_cut && (qline[2:0] != 3'd0);

  always_comb begin
    state_d = state;
    case (state)
      ST_IDLE: begin
        if (sof_take)
          state_d = px_cut ? ST_DRAIN : ST_OPEN;
      end
      ST_OPEN: begin
        if (take && event_beat)
          state_d = ST_DRAIN;
      end
      ST_DRAIN: begin
        if (pipe_empty) begin
          if (event_cut)
            state_d = ST_CLOSE;
          else if (qline[2:0] == 3'd0)
            state_d = ST_SLOT;
          else
            state_d = ST_READ;
        end
      end
      ST_SLOT: begin
        if (slot_take)
          state_d = ST_READ;
      end
      ST_READ: begin
        if (read_done)
          state_d = row_end ? ST_ROW : ST_OPEN;
      end
      ST_ROW: begin
        if (rq_push)
          state_d = event_last ? ST_CLOSE : ST_OPEN;
      end
      ST_CLOSE: begin
        if (rq_push)
          state_d = ST_IDLE;
      end
      default: begin
        state_d = ST_IDLE;
      end
    endcase
  end

  // A start of frame is taken one cycle after the state settles in idle, so
  // that the reference decision sees the previous frame's close.
  always_comb begin
    ready_d = 1'b0;
    if (state_d == ST_OPEN)
      ready_d = 1'b1;
    else if (state == ST_IDLE && state_d == ST_IDLE)
      ready_d = px_valid && px_sof && !take && table_free && (!has_ref_now || rreq_done || (rreq_valid && rreq_ready));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ST_IDLE;
      px_ready <= 1'b0;
      rreq_valid <= 1'b0;
      rreq_done <= 1'b0;
      rreq_number <= '0;
      rreq_wblk <= '0;
      rreq_hrow <= '0;
      event_cut <= 1'b0;
      event_last <= 1'b0;
      frame_number <= '0;
      frame_wblk <= '0;
      frame_hrow <= '0;
      frame_open <= 1'b0;
      frame_entry <= '0;
      frame_has_ref <= 1'b0;
      frame_first <= 1'b0;
      prev_whole <= 1'b0;
      prev_wblk <= '0;
      prev_hrow <= '0;
      prev_number <= '0;
      next_slot <= 1'b0;
      slot_busy <= '0;
      qline <= '0;
      line_phase <= '0;
      phase <= '0;
      word <= '0;
      flush_pending <= 1'b0;
      flush_addr <= '0;
      flush_type <= '0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      wr_valid <= 1'b0;
      pack_pos <= '0;
      pack_word <= '0;
      read_index <= '0;
      read_all <= 1'b0;
      ret_valid <= 1'b0;
      ret_odd <= 1'b0;
      ret_word <= '0;
      cb_wr_valid <= 1'b0;
    end else begin
      state <= state_d;
      px_ready <= ready_d;

      // reference request
      if (rreq_valid && rreq_ready) begin
        rreq_valid <= 1'b0;
        rreq_done <= 1'b1;
      end else if (state == ST_IDLE && px_valid && px_sof && has_ref_now && !rreq_done && !rreq_valid) begin
        rreq_valid <= 1'b1;
        rreq_number <= prev_number;
        rreq_wblk <= px_snap.wblk;
        rreq_hrow <= px_snap.hrow;
      end
      if (sof_take)
        rreq_done <= 1'b0;

      // frame start
      if (take) begin
        event_cut <= px_cut;
        event_last <= px_eof;
      end
      if (sof_take) begin
        frame_number <= number_count;
        frame_wblk <= px_snap.wblk;
        frame_hrow <= px_snap.hrow;
        frame_open <= 1'b1;
        frame_entry <= table_pick;
        frame_has_ref <= has_ref_now;
        frame_first <= 1'b1;
      end

      // sums word position
      if (beat_in) begin
        if (px_eol) begin
          phase <= '0;
          word <= '0;
          line_phase <= line_phase + 2'd1;
          if (phase == 3'd2) begin
            flush_pending <= 1'b1;
            flush_addr <= word + 7'd1;
            flush_type <= line_phase;
          end
        end else begin
          phase <= (phase == 3'd4) ? 3'd0 : phase + 3'd1;
          if (word_full)
            word <= word + 7'd1;
        end
      end
      if (flush_pending)
        flush_pending <= 1'b0;

      // pipeline valids
      s2_valid <= s2_load;
      s3_valid <= s2_valid;
      wr_valid <= wr_valid_d;

      // packer
      if (state == ST_DRAIN && pipe_empty) begin
        pack_pos <= '0;
        pack_word <= '0;
      end else if (pack_step) begin
        pack_pos <= pack_pos + 3'd5;
        if (pack_full)
          pack_word <= pack_word + 7'd1;
      end

      // read back
      if (state == ST_DRAIN) begin
        read_index <= '0;
        read_all <= 1'b0;
      end else if (read_issue) begin
        read_index <= read_index + 7'd1;
        if (read_index == read_last)
          read_all <= 1'b1;
      end
      ret_valid <= read_issue;
      ret_odd <= read_index[0];
      ret_word <= read_index[6:1];
      cb_wr_valid <= word_push;

      // slots
      for (int s = 0; s < 2; s++) begin
        if (row_done && row_done_slot == 1'(s))
          slot_busy[s] <= 1'b0;
      end
      if (slot_take)
        slot_busy[next_slot] <= 1'b1;
      if (slot_drop)
        slot_busy[next_slot] <= 1'b0;

      // quarter line and entries
      if (state == ST_READ && read_done && !row_end)
        qline <= qline + 9'd1;
      if (state == ST_ROW && rq_push) begin
        qline <= qline + 9'd1;
        next_slot <= !next_slot;
        frame_first <= 1'b0;
      end
      if (state == ST_CLOSE && rq_push) begin
        prev_whole <= !event_cut;
        prev_wblk <= frame_wblk;
        prev_hrow <= frame_hrow;
        prev_number <= frame_number;
        frame_open <= 1'b0;
        qline <= '0;
        line_phase <= '0;
        phase <= '0;
        word <= '0;
      end
    end
  end

  // CHECKS
  frame_starts_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(take && state == ST_IDLE && !px_sof));
  no_start_in_frame: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(take && state != ST_IDLE && px_sof));
  no_beat_in_flush: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(flush_pending && beat_in && word_full));

endmodule
