// Current block-row buffer, block loader and the double-buffered block register.
module pau_cur_buf
  import pau_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // DECIMATOR WRITE
  input  logic         cb_wr_valid,
  input  logic         cb_wr_slot,
  input  logic [2:0]   cb_wr_line,
  input  logic [5:0]   cb_wr_word,
  input  logic [127:0] cb_wr_data,

  // BLOCK LOADER
  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic         ld_slot,
  input  logic [6:0]   ld_bx,
  input  logic [3:0]   ld_lines,
  output logic         ld_done,
  input  logic         blk_swap,
  output logic [511:0] blk_pixels,

  // ACTIVITY TAP
  output logic         act_pix_valid,
  output logic [63:0]  act_pix,
  output logic         act_pix_last
);

  typedef enum logic [1:0] {
    NEXT_EMPTY   = 2'd0,
    NEXT_LOADING = 2'd1,
    NEXT_FULL    = 2'd2
  } next_state_t;

  // WRITE ADDRESS
  // Linear address slot*320 + line*40 + word; bits 9:8 pick the macro.
  logic [9:0] write_linear;

  assign write_linear = (cb_wr_slot ? 10'd320 : 10'd0) + {2'd0, cb_wr_line, 5'd0} + {4'd0, cb_wr_line, 3'd0}
                      + {4'd0, cb_wr_word};

  // LOADER
  next_state_t next_state;
  next_state_t next_state_d;
  logic        load_take;
  logic        load_active;
  logic [2:0]  load_row;
  logic [3:0]  load_lines;
  logic        load_half;
  logic [9:0]  load_linear;
  logic        load_issue;
  logic        ret_valid;
  logic [2:0]  ret_row;
  logic [1:0]  ret_macro;
  logic        ret_half;

  assign load_take = ld_valid && ld_ready;

  // Writes win a macro; the loader retries the same row next cycle.
  assign load_issue = load_active && !(cb_wr_valid && write_linear[9:8] == load_linear[9:8]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_active <= 1'b0;
      load_row <= '0;
      load_lines <= '0;
      load_half <= 1'b0;
      load_linear <= '0;
      ret_valid <= 1'b0;
      ret_row <= '0;
      ret_macro <= '0;
      ret_half <= 1'b0;
    end else begin
      if (load_take) begin
        load_active <= 1'b1;
        load_row <= '0;
        load_lines <= ld_lines;
        load_half <= ld_bx[0];
        load_linear <= (ld_slot ? 10'd320 : 10'd0) + {4'd0, ld_bx[6:1]};
      end else if (load_issue) begin
        load_row <= load_row + 3'd1;
        if (load_row == 3'd7)
          load_active <= 1'b0;
        // Rows past the last real line repeat it.
        if ({1'b0, load_row} + 4'd1 < load_lines)
          load_linear <= load_linear + 10'd40;
      end
      ret_valid <= load_issue;
      ret_row <= load_row;
      ret_macro <= load_linear[9:8];
      ret_half <= load_half;
    end
  end

  // MACROS
  logic [127:0] macro_q [3];

  for (genvar m = 0; m < 3; m++) begin : g_mem
    logic       write_here;
    logic       read_here;

    assign write_here = cb_wr_valid && write_linear[9:8] == 2'(m);
    assign read_here = load_issue && load_linear[9:8] == 2'(m);

    pau_sram_sp u_mem (
      .clk  (clk),
      .ce   (write_here || read_here),
      .we   (write_here),
      .addr (write_here ? write_linear[7:0] : load_linear[7:0]),
      .wdata(cb_wr_data),
      .rdata(macro_q[m])
    );
  end

  // The macro output changes on any later access, so it is taken in the
  // cycle right after the read.
  logic [127:0] ret_word;
  logic [63:0]  ret_pixels;

  always_comb begin
    case (ret_macro)
      2'd1: ret_word = macro_q[1];
      2'd2: ret_word = macro_q[2];
      default: ret_word = macro_q[0];
    endcase
  end
  assign ret_pixels = ret_half ? ret_word[127:64] : ret_word[63:0];

  // BLOCK REGISTER
  logic [63:0] next_block [8];
  logic [63:0] work_block [8];
  logic        work_gclk;

  for (genvar r = 0; r < 8; r++) begin : g_next
    logic        gclk;
    logic [63:0] row;

    pau_clock_gate u_gate (
      .clk    (clk),
      .en     ((ret_valid && ret_row == 3'(r)) || !rst_n),
      .test_en(scan_en),
      .gclk   (gclk)
    );

    always_ff @(posedge gclk) begin
      row <= ret_pixels;
    end

    assign next_block[r] = row;
  end

  pau_clock_gate u_work_gate (
    .clk    (clk),
    .en     (blk_swap || !rst_n),
    .test_en(scan_en),
    .gclk   (work_gclk)
  );

  always_ff @(posedge work_gclk) begin
    for (int r = 0; r < 8; r++)
      work_block[r] <= next_block[r];
  end

  always_comb begin
    for (int r = 0; r < 8; r++)
      blk_pixels[64*r +: 64] = work_block[r];
  end

  // NEXT REGISTER STATE
  always_comb begin
    next_state_d = next_state;
    case (next_state)
      NEXT_EMPTY: begin
        if (load_take)
          next_state_d = NEXT_LOADING;
      end
      NEXT_LOADING: begin
        if (ret_valid && ret_row == 3'd7)
          next_state_d = NEXT_FULL;
      end
      NEXT_FULL: begin
        if (blk_swap)
          next_state_d = NEXT_EMPTY;
      end
      default: begin
        next_state_d = NEXT_EMPTY;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_state <= NEXT_EMPTY;
      ld_ready <= 1'b0;
      ld_done <= 1'b0;
    end else begin
      next_state <= next_state_d;
      ld_ready <= (next_state_d == NEXT_EMPTY);
      ld_done <= ret_valid && ret_row == 3'd7;
    end
  end

  // ACTIVITY TAP
  logic act_gclk;

  pau_clock_gate u_act_gate (
    .clk    (clk),
    .en     (ret_valid || !rst_n),
    .test_en(scan_en),
    .gclk   (act_gclk)
  );

  always_ff @(posedge act_gclk) begin
    act_pix <= ret_pixels;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_pix_valid <= 1'b0;
      act_pix_last <= 1'b0;
    end else begin
      act_pix_valid <= ret_valid;
      act_pix_last <= ret_valid && ret_row == 3'd7;
    end
  end

  // CHECKS
  swap_when_full: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(blk_swap && next_state != NEXT_FULL));

endmodule
