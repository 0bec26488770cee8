// Window network: bank select, pixel aligner, current row and per-lane absolute differences.
module pau_window #(
  parameter int LANES = pau_pkg::LANES,
  parameter int WORDS = 2
) (
  input  logic                        clk,

  // RING DATA AND SELECTS
  input  logic [4:0][127:0]           ring_rd_q,
  input  logic [WORDS-1:0][4:0]       bank_sel,      // one-hot bank of each word of the span
  input  logic [3:0]                  shift_sel,     // one-hot start of the window: 0, 4, 8 or 12 pixels
  input  logic [2:0]                  row_sel,

  // CURRENT BLOCK
  input  logic [511:0]                blk_pixels,

  // LANE REGISTERS
  output logic [LANES-1:0][63:0]      lane_diff
);

  localparam int SPAN = 16 * WORDS;              // pixels in the words read for one row
  localparam int WIDTH = LANES + 7;              // pixels in the window register

  // BANK SELECT
  logic [SPAN-1:0][7:0] span;

  always_comb begin
    span = '0;
    for (int p = 0; p < WORDS; p++) begin
      for (int b = 0; b < 5; b++) begin
        span[16*p +: 16] = span[16*p +: 16] | (ring_rd_q[b] & {128{bank_sel[p][b]}});
      end
    end
  end

  // ALIGNER
  // Shifts that would run past the span never occur for this lane count and are left out.
  logic [WIDTH-1:0][7:0] window;

  always_comb begin
    window = '0;
    for (int i = 0; i < WIDTH; i++) begin
      for (int s = 0; s < 4; s++) begin
        if (4 * s + i < SPAN) begin
          window[i] = window[i] | (span[4*s + i] & {8{shift_sel[s]}});
        end
      end
    end
  end

  // WINDOW AND CURRENT ROW REGISTERS
  logic [WIDTH-1:0][7:0] window_q;
  logic [7:0][7:0]       current_q;

  always_ff @(posedge clk) begin
    window_q <= window;
    current_q <= blk_pixels[64*row_sel +: 64];
  end

  // FAN-OUT AND ABSOLUTE DIFFERENCES
  logic [LANES-1:0][7:0][7:0] diff;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      for (int c = 0; c < 8; c++) begin
        if (window_q[j + c] > current_q[c]) begin
          diff[j][c] = window_q[j + c] - current_q[c];
        end else begin
          diff[j][c] = current_q[c] - window_q[j + c];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_diff <= diff;
  end

endmodule
