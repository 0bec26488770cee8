// One search candidate: row sum of eight absolute differences and the block accumulator.
module pau_lane (
  input  logic        clk,
  input  logic [63:0] diff,              // eight absolute differences of one row
  input  logic        acc_clear,         // row sum belongs to a pass's first row
  output logic [13:0] acc
);

  // ROW SUM
  logic [10:0] row_sum;
  logic [10:0] row_sum_q;

  always_comb begin
    row_sum = '0;
    for (int c = 0; c < 8; c++) begin
      row_sum = row_sum + {3'b000, diff[8*c +: 8]};
    end
  end

  always_ff @(posedge clk) begin
    row_sum_q <= row_sum;
  end

  // ACCUMULATOR
  // The sum of 64 differences is at most 16,320, so 14 bits never wrap.
  always_ff @(posedge clk) begin
    if (acc_clear) begin
      acc <= {3'b000, row_sum_q};
    end else begin
      acc <= acc + {3'b000, row_sum_q};
    end
  end

endmodule
