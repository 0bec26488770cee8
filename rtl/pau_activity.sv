// Block variance from the rows that the loader taps off the current buffer.
module pau_activity (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        act_pix_valid,
  input  logic [63:0] act_pix,
  input  logic        act_pix_last,

  output logic        act_valid,
  input  logic        act_ready,
  output logic [15:0] act_var
);

  // STAGE VALIDS
  logic sq_valid;
  logic sq_last;
  logic row_valid;
  logic row_last;
  logic acc_first;                    // next row starts a block
  logic acc_done;
  logic prod_valid;
  logic sum_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sq_valid   <= 1'b0;
      sq_last    <= 1'b0;
      row_valid  <= 1'b0;
      row_last   <= 1'b0;
      acc_first  <= 1'b1;
      acc_done   <= 1'b0;
      prod_valid <= 1'b0;
      sum_valid  <= 1'b0;
    end else begin
      sq_valid   <= act_pix_valid;
      sq_last    <= act_pix_valid & act_pix_last;
      row_valid  <= sq_valid;
      row_last   <= sq_last;
      if (row_valid)
        acc_first <= row_last;
      acc_done   <= row_valid & row_last;
      prod_valid <= acc_done;
      sum_valid  <= prod_valid;
    end
  end

  // SQUARES AND HALF-ROW SUMS
  // The loader registers the tapped row, so the squares start straight from the inputs.
  logic             clk_sq;
  logic [7:0][15:0] sq_pix;
  logic [1:0][9:0]  sq_s1;

  pau_clock_gate u_cg_sq (
    .clk    (clk),
    .en     (act_pix_valid | !rst_n),
    .test_en(scan_en),
    .gclk   (clk_sq)
  );

  always_ff @(posedge clk_sq) begin
    if (!rst_n) begin
      sq_pix <= '0;
      sq_s1  <= '0;
    end else begin
      for (int i = 0; i < 8; i++)
        sq_pix[i] <= 16'(act_pix[8*i +: 8]) * 16'(act_pix[8*i +: 8]);
      for (int h = 0; h < 2; h++)
        sq_s1[h] <= 10'(act_pix[32*h +: 8]) + 10'(act_pix[32*h+8 +: 8])
                  + 10'(act_pix[32*h+16 +: 8]) + 10'(act_pix[32*h+24 +: 8]);
    end
  end

  // ROW SUMS
  logic            clk_row;
  logic [1:0][17:0] row_s2;
  logic [10:0]     row_s1;

  pau_clock_gate u_cg_row (
    .clk    (clk),
    .en     (sq_valid | !rst_n),
    .test_en(scan_en),
    .gclk   (clk_row)
  );

  always_ff @(posedge clk_row) begin
    if (!rst_n) begin
      row_s2 <= '0;
      row_s1 <= '0;
    end else begin
      for (int h = 0; h < 2; h++)
        row_s2[h] <= 18'(sq_pix[4*h]) + 18'(sq_pix[4*h+1])
                   + 18'(sq_pix[4*h+2]) + 18'(sq_pix[4*h+3]);
      row_s1 <= 11'(sq_s1[0]) + 11'(sq_s1[1]);
    end
  end

  // BLOCK ACCUMULATORS
  logic        clk_acc;
  logic [13:0] acc_s1;
  logic [21:0] acc_s2;

  pau_clock_gate u_cg_acc (
    .clk    (clk),
    .en     (row_valid | !rst_n),
    .test_en(scan_en),
    .gclk   (clk_acc)
  );

  always_ff @(posedge clk_acc) begin
    if (!rst_n) begin
      acc_s1 <= '0;
      acc_s2 <= '0;
    end else begin
      acc_s1 <= (acc_first ? 14'd0 : acc_s1) + 14'(row_s1);
      acc_s2 <= (acc_first ? 22'd0 : acc_s2) + 22'(row_s2[0]) + 22'(row_s2[1]);
    end
  end

  // PARTIAL PRODUCTS OF S1 SQUARED
  // S1 is split into two 7-bit halves so that each product is a 7x7 multiply.
  logic        clk_prod;
  logic [13:0] prod_hh;
  logic [13:0] prod_hl;
  logic [13:0] prod_ll;
  logic [21:0] prod_s2;

  pau_clock_gate u_cg_prod (
    .clk    (clk),
    .en     (acc_done | !rst_n),
    .test_en(scan_en),
    .gclk   (clk_prod)
  );

  always_ff @(posedge clk_prod) begin
    if (!rst_n) begin
      prod_hh <= '0;
      prod_hl <= '0;
      prod_ll <= '0;
      prod_s2 <= '0;
    end else begin
      prod_hh <= 14'(acc_s1[13:7]) * 14'(acc_s1[13:7]);
      prod_hl <= 14'(acc_s1[13:7]) * 14'(acc_s1[6:0]);
      prod_ll <= 14'(acc_s1[6:0]) * 14'(acc_s1[6:0]);
      prod_s2 <= acc_s2;
    end
  end

  // S1 SQUARED
  logic        clk_sum;
  logic [27:0] sum_s1sq;
  logic [21:0] sum_s2;

  pau_clock_gate u_cg_sum (
    .clk    (clk),
    .en     (prod_valid | !rst_n),
    .test_en(scan_en),
    .gclk   (clk_sum)
  );

  always_ff @(posedge clk_sum) begin
    if (!rst_n) begin
      sum_s1sq <= '0;
      sum_s2   <= '0;
    end else begin
      sum_s1sq <= {prod_hh, 14'd0} + {5'd0, prod_hl, 8'd0} + {14'd0, prod_ll};
      sum_s2   <= prod_s2;
    end
  end

  // VARIANCE
  // 64*S2 stays below 2^28 and never below S1 squared, so 28 bits hold the difference exactly.
  logic [15:0] var_new;

  assign var_new = 16'(({sum_s2, 6'd0} - sum_s1sq) >> 12);

  // OUTPUT FIFO
  logic        clk_head;
  logic        clk_tail;
  logic        fifo_head_valid;
  logic        fifo_tail_valid;
  logic [15:0] fifo_head;
  logic [15:0] fifo_tail;
  logic        fifo_push;
  logic        fifo_pop;

  assign fifo_push = sum_valid;
  assign fifo_pop  = fifo_head_valid & act_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_head_valid <= 1'b0;
      fifo_tail_valid <= 1'b0;
    end else begin
      fifo_head_valid <= fifo_push | fifo_tail_valid | (fifo_head_valid & !fifo_pop);
      fifo_tail_valid <= fifo_head_valid & !fifo_pop & (fifo_push | fifo_tail_valid)
                       | fifo_tail_valid & fifo_push;
    end
  end

  pau_clock_gate u_cg_head (
    .clk    (clk),
    .en     (fifo_pop | (!fifo_head_valid & fifo_push) | !rst_n),
    .test_en(scan_en),
    .gclk   (clk_head)
  );

  always_ff @(posedge clk_head) begin
    if (!rst_n)
      fifo_head <= '0;
    else if (fifo_tail_valid)
      fifo_head <= fifo_tail;
    else
      fifo_head <= var_new;
  end

  pau_clock_gate u_cg_tail (
    .clk    (clk),
    .en     (fifo_push | !rst_n),
    .test_en(scan_en),
    .gclk   (clk_tail)
  );

  always_ff @(posedge clk_tail) begin
    if (!rst_n)
      fifo_tail <= '0;
    else
      fifo_tail <= var_new;
  end

  assign act_valid = fifo_head_valid;
  assign act_var   = fifo_head;

  // A push into a full FIFO would lose a block's variance.
  fifo_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                                  fifo_push |-> !fifo_tail_valid || fifo_pop);

endmodule
