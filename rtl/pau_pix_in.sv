// Luma stream input with frame and line checks against the frame's snapshot.
module pau_pix_in
  import pau_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // LUMA STREAM
  input  logic [63:0] pix_tdata,
  input  logic        pix_tvalid,
  output logic        pix_tready,
  input  logic        pix_tuser,
  input  logic        pix_tlast,

  // COMMITTED CONFIGURATION
  input  snapshot_t   cfg_snap,
  input  logic        cfg_snap_valid,
  input  logic        cfg_enable,

  // BEATS TO THE DECIMATOR
  output logic        px_valid,
  input  logic        px_ready,
  output logic [63:0] px_data,
  output logic        px_sof,
  output logic        px_eol,
  output logic        px_eof,
  output logic        px_cut,
  output snapshot_t   px_snap,

  output logic        ev_pix_err
);

  typedef struct packed {
    logic [63:0] data;
    logic        user;
    logic        last;
    logic        line_end;             // the beat's position is a line's last
    logic        frame_end;            // the beat's position is the frame's last
    logic        gated;                // taken while a start of frame was expected
  } beat_t;

  // PORT SIDE
  logic        ready_q;
  logic        ready_d;
  logic        gate_open;
  logic        port_take;
  logic        port_sof;
  logic        frame_active;
  logic        frame_active_d;
  logic [8:0]  col;
  logic [10:0] line;
  logic [8:0]  col_last;
  logic [10:0] line_last;
  logic        at_line_end;
  logic        at_frame_end;
  logic        sof_pending;
  logic        sof_pending_d;
  beat_t       port_beat;

  assign pix_tready = ready_q;
  assign gate_open = cfg_snap_valid & cfg_enable;
  assign port_take = pix_tvalid & ready_q;
  assign port_sof = port_take & pix_tuser;
  assign at_line_end = (col == col_last);
  assign at_frame_end = at_line_end & (line == line_last);

  assign port_beat.data = pix_tdata;
  assign port_beat.user = pix_tuser;
  assign port_beat.last = pix_tlast;
  assign port_beat.line_end = at_line_end;
  assign port_beat.frame_end = at_frame_end;
  assign port_beat.gated = !frame_active;

  // The port counts beats from each accepted tuser, ahead of the checks, so
  // that it knows when the next beat starts a frame and can hold tready low.
  always_comb begin
    frame_active_d = frame_active;
    if (port_take) begin
      if (pix_tuser)
        frame_active_d = 1'b1;
      else if (frame_active && at_frame_end)
        frame_active_d = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      col <= '0;
      line <= '0;
    end else begin
      frame_active <= frame_active_d;
      if (port_sof) begin
        col <= 9'd1;
        line <= '0;
      end else if (port_take && frame_active) begin
        if (at_line_end) begin
          col <= '0;
          line <= line + 11'd1;
        end else begin
          col <= col + 9'd1;
        end
      end
    end
  end

  // SNAPSHOT
  logic      snap_gclk;
  snapshot_t snap_port;

  pau_clock_gate u_snap_gate (
    .clk    (clk),
    .en     (port_sof || !rst_n),
    .test_en(scan_en),
    .gclk   (snap_gclk)
  );

  always_ff @(posedge snap_gclk) begin
    snap_port <= cfg_snap;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      col_last <= '0;
      line_last <= '0;
    end else if (port_sof) begin
      col_last <= {cfg_snap.wblk - 6'd1, 3'b111};
      line_last <= {cfg_snap.hrow - 8'd1, 3'b111};
    end
  end

  assign px_snap = snap_port;

  // SKID BUFFER
  beat_t      fifo_mem [2];
  logic       fifo_wptr;
  logic       fifo_rptr;
  logic [1:0] fifo_count;
  logic [1:0] fifo_count_d;
  logic       fifo_pop;
  logic       head_valid;
  beat_t      head;

  for (genvar i = 0; i < 2; i++) begin : g_fifo
    logic  gclk;
    beat_t entry;

    pau_clock_gate u_gate (
      .clk    (clk),
      .en     ((port_take && fifo_wptr == 1'(i)) || !rst_n),
      .test_en(scan_en),
      .gclk   (gclk)
    );

    always_ff @(posedge gclk) begin
      entry <= port_beat;
    end

    assign fifo_mem[i] = entry;
  end

  assign head_valid = (fifo_count != 2'd0);
  assign head = fifo_mem[fifo_rptr];
  assign fifo_count_d = fifo_count + {1'b0, port_take} - {1'b0, fifo_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_wptr <= 1'b0;
      fifo_rptr <= 1'b0;
      fifo_count <= '0;
    end else begin
      fifo_count <= fifo_count_d;
      if (port_take)
        fifo_wptr <= !fifo_wptr;
      if (fifo_pop)
        fifo_rptr <= !fifo_rptr;
    end
  end

  // FRAMING CHECKS
  logic in_frame;
  logic in_frame_d;
  logic gate_open_q;
  logic out_free;
  logic px_take;
  logic emit;
  logic emit_sof;
  logic emit_eol;
  logic emit_eof;
  logic emit_cut;
  logic err;

  assign out_free = !px_valid || px_ready;
  assign px_take = px_valid & px_ready;

  always_comb begin
    emit = 1'b0;
    emit_sof = 1'b0;
    emit_eol = 1'b0;
    emit_eof = 1'b0;
    emit_cut = 1'b0;
    err = 1'b0;
    fifo_pop = 1'b0;
    in_frame_d = in_frame;
    if (head_valid) begin
      if (head.user && in_frame) begin
        // Early start of frame: close the running frame first, keep the beat.
        if (out_free) begin
          emit = 1'b1;
          emit_cut = 1'b1;
          err = 1'b1;
          in_frame_d = 1'b0;
        end
      end else if (head.user) begin
        // A start of frame taken in mid-frame did not pass the port's gate,
        // so it waits here. Its snapshot is the one taken at the port.
        if (out_free && (head.gated || gate_open_q)) begin
          emit = 1'b1;
          emit_sof = 1'b1;
          fifo_pop = 1'b1;
          if (head.last) begin
            emit_cut = 1'b1;
            err = 1'b1;
          end else begin
            in_frame_d = 1'b1;
          end
        end
      end else if (in_frame) begin
        if (out_free) begin
          emit = 1'b1;
          fifo_pop = 1'b1;
          if (head.last != head.line_end) begin
            emit_cut = 1'b1;
            err = 1'b1;
            in_frame_d = 1'b0;
          end else begin
            emit_eol = head.last;
            emit_eof = head.frame_end;
            if (head.frame_end)
              in_frame_d = 1'b0;
          end
        end
      end else begin
        fifo_pop = 1'b1;
      end
    end
  end

  // READY
  // A taken tuser holds tready low until the decimator has taken that start
  // of frame, so the port snapshot stays put for it.
  assign sof_pending_d = (sof_pending && !(px_take && px_sof)) || port_sof;
  assign ready_d = (fifo_count_d <= 2'd1) && !sof_pending_d && (frame_active_d || gate_open);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      sof_pending <= 1'b0;
      in_frame <= 1'b0;
      gate_open_q <= 1'b0;
    end else begin
      ready_q <= ready_d;
      sof_pending <= sof_pending_d;
      in_frame <= in_frame_d;
      gate_open_q <= gate_open;
    end
  end

  // OUTPUT REGISTER
  logic data_gclk;

  pau_clock_gate u_data_gate (
    .clk    (clk),
    .en     (emit || !rst_n),
    .test_en(scan_en),
    .gclk   (data_gclk)
  );

  always_ff @(posedge data_gclk) begin
    px_data <= head.data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      px_valid <= 1'b0;
      px_sof <= 1'b0;
      px_eol <= 1'b0;
      px_eof <= 1'b0;
      px_cut <= 1'b0;
    end else if (out_free) begin
      px_valid <= emit;
      px_sof <= emit_sof;
      px_eol <= emit_eol;
      px_eof <= emit_eof;
      px_cut <= emit_cut;
    end
  end

  // ERROR EVENT
  logic err_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_q <= 1'b0;
      ev_pix_err <= 1'b0;
    end else begin
      err_q <= err;
      ev_pix_err <= err || err_q;
    end
  end

endmodule
