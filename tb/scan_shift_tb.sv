// Shifts known patterns through the eight scan chains of the netlist and checks each at its scan output.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real HALF_PERIOD = 5.0;    // 100 MHz shift clock on both ports
  localparam int ALTERNATING = 64;
  localparam int WALKING = 192;
  localparam int MARGIN = 64;           // latency searched beyond the longest chain

  // PORTS
  logic         clk = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic [1:0]   cfg_bresp;
  logic [1:0]   cfg_rresp;
  logic [31:0]  cfg_rdata;
  logic [127:0] dec_tdata;
  logic [8:0]   dec_tuser;
  logic [63:0]  rec_tdata;
  logic         pix_tready;
  logic         ref_tready;
  logic         dec_tvalid;
  logic         dec_tlast;
  logic         rec_tvalid;
  logic         rec_tlast;
  logic         cfg_awready;
  logic         cfg_wready;
  logic         cfg_bvalid;
  logic         cfg_arready;
  logic         cfg_rvalid;
  logic         cfg_irq;

  always #(HALF_PERIOD) clk = ~clk;

  // The resets stay inactive and every functional input is held low while the chains shift.
  pau dut (
    .clk_core   (clk),
    .clk_ctrl   (clk),
    .rst_core_n (1'b1),
    .rst_ctrl_n (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .pix_tdata  (64'b0),
    .pix_tvalid (1'b0),
    .pix_tready (pix_tready),
    .pix_tuser  (1'b0),
    .pix_tlast  (1'b0),
    .ref_tdata  (128'b0),
    .ref_tvalid (1'b0),
    .ref_tready (ref_tready),
    .ref_tuser  (9'b0),
    .ref_tlast  (1'b0),
    .dec_tdata  (dec_tdata),
    .dec_tvalid (dec_tvalid),
    .dec_tready (1'b0),
    .dec_tuser  (dec_tuser),
    .dec_tlast  (dec_tlast),
    .rec_tdata  (rec_tdata),
    .rec_tvalid (rec_tvalid),
    .rec_tready (1'b0),
    .rec_tlast  (rec_tlast),
    .cfg_awaddr (12'b0),
    .cfg_awvalid(1'b0),
    .cfg_awready(cfg_awready),
    .cfg_wdata  (32'b0),
    .cfg_wstrb  (4'b0),
    .cfg_wvalid (1'b0),
    .cfg_wready (cfg_wready),
    .cfg_bresp  (cfg_bresp),
    .cfg_bvalid (cfg_bvalid),
    .cfg_bready (1'b0),
    .cfg_araddr (12'b0),
    .cfg_arvalid(1'b0),
    .cfg_arready(cfg_arready),
    .cfg_rdata  (cfg_rdata),
    .cfg_rresp  (cfg_rresp),
    .cfg_rvalid (cfg_rvalid),
    .cfg_rready (1'b0),
    .cfg_irq    (cfg_irq)
  );

  // STITCHED LENGTHS
  int length [CHAINS];
  int longest;
  int pattern_bits;
  int cycles;

  initial begin
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) || length[c] < 1) begin
        $fatal(1, "no stitched length for chain %0d (+length%0d=N)", c, c);
      end
      if (length[c] > longest) begin
        longest = length[c];
      end
    end
    pattern_bits = longest + ALTERNATING + WALKING;
    cycles = pattern_bits + longest + MARGIN;
  end

  // PATTERNS
  // Each chain gets its own sequence: alternating bits, then single ones at a spacing of its
  // own, then a pseudo-random tail. The spacing and seed differ per chain, so data that
  // crosses to another chain is seen as well as a wrong length or an inversion.
  bit pattern [CHAINS][$];
  logic observed [CHAINS][$];

  function automatic bit pattern_bit(int chain, int index, ref bit [31:0] lfsr);
    if (index < ALTERNATING) begin
      return bit'((index + chain) % 2);
    end
    if (index < ALTERNATING + WALKING) begin
      return (index - ALTERNATING) % (11 + 2 * chain) == chain;
    end
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    return lfsr[0];
  endfunction

  // SHIFT
  // Inputs change and outputs are sampled while the clock is low, half a period from each edge.
  initial begin
    bit [31:0] lfsr [CHAINS];

    #0;
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c] = 32'h1357_9bdf + 32'h0101_0101 * c;
      for (int i = 0; i < pattern_bits; i++) begin
        pattern[c].push_back(pattern_bit(c, i, lfsr[c]));
      end
    end

    #(HALF_PERIOD / 2);
    for (int n = 0; n < cycles; n++) begin
      for (int c = 0; c < CHAINS; c++) begin
        observed[c].push_back(scan_out[c]);
        scan_in[c] = n < pattern_bits ? pattern[c][n] : 1'b0;
      end
      #(2 * HALF_PERIOD);
    end

    check_chains();
    $finish;
  end

  // CHECK
  // The latency is the delay at which the whole pattern reappears unchanged. A match of the
  // inverted pattern is reported as an inverting chain.
  function automatic bit arrives(int chain, int delay, bit inverted);
    for (int i = 0; i < pattern_bits; i++) begin
      if (observed[chain][i + delay] !== (pattern[chain][i] ^ inverted)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic check_chains();
    int failures = 0;

    for (int c = 0; c < CHAINS; c++) begin
      int delay = -1;
      bit inverted = 0;
      int first_known = -1;

      for (int d = 0; d <= longest + MARGIN && delay < 0; d++) begin
        if (arrives(c, d, 0)) begin
          delay = d;
        end else if (arrives(c, d, 1)) begin
          delay = d;
          inverted = 1;
        end
      end
      for (int n = 0; n < cycles && first_known < 0; n++) begin
        if (!$isunknown(observed[c][n])) begin
          first_known = n;
        end
      end

      if (delay < 0) begin
        $display("FAIL chain %0d: the pattern does not reach scan_out[%0d] at any latency up to %0d (stitched %0d, first known output at cycle %0d)",
                 c, c, longest + MARGIN, length[c], first_known);
        failures++;
      end else if (inverted) begin
        $display("FAIL chain %0d: scan_out[%0d] gives the inverted pattern after %0d cycles", c, c, delay);
        failures++;
      end else if (delay != length[c]) begin
        $display("FAIL chain %0d: the pattern arrives after %0d cycles, stitched length %0d", c, delay, length[c]);
        failures++;
      end else begin
        $display("SCAN chain %0d: %0d cycles, stitched %0d, %0d bits checked, first known output at cycle %0d",
                 c, delay, length[c], pattern_bits, first_known);
      end
    end

    if (failures) begin
      $error("SCAN SHIFT FAILED: %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("SCAN SHIFT PASSED: %0d chains, %0d shift cycles", CHAINS, cycles);
    end
  endtask

endmodule
