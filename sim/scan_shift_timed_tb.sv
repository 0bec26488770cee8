// Shifts known patterns through the eight scan chains of the annotated netlist, with scan_en changed only while the clocks are stopped.
`timescale 1ns/1ps

module scan_shift_timed_tb;

  localparam int CHAINS = 8;
  localparam real HALF_PERIOD = 5.0;    // 100 MHz shift clock on both ports
  localparam real QUARTER = HALF_PERIOD / 2.0;
  localparam real STOP = 100.0;         // clocks held low around each change of scan_en
  localparam int ALTERNATING = 64;
  localparam int WALKING = 192;
  localparam int MARGIN = 64;           // latency searched beyond the longest chain
  localparam int CAPTURES = 2;

  // PORTS
  logic         clk = 1'b0;
  logic         scan_en = 1'b0;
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

  // The resets stay inactive and every functional input is held low.
  pau dut (
    .clk_core   (clk),
    .clk_ctrl   (clk),
    .rst_core_n (1'b1),
    .rst_ctrl_n (1'b1),
    .scan_en    (scan_en),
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
  // The scan enable reaches every scan flop and clock gate within one core period of
  // the functional clock (enable_bound_ns), so the first edge after a change comes
  // exactly that long after it.
  int length [CHAINS];
  int longest;
  int pattern_bits;
  int cycles;
  real enable_bound_ns = 1.0;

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
    void'($value$plusargs("enable_bound_ns=%f", enable_bound_ns));
    if (enable_bound_ns <= 0.0 || enable_bound_ns >= QUARTER) begin
      $fatal(1, "enable_bound_ns %0.3f outside 0 to %0.3f", enable_bound_ns, QUARTER);
    end
    pattern_bits = longest + ALTERNATING + WALKING;
    cycles = pattern_bits + longest + MARGIN;
  end

  // PATTERNS
  // Each chain gets its own sequence: alternating bits, then single ones at a spacing of its
  // own, then a pseudo-random tail. The second load uses another seed and phase, so that
  // the first load's bits cannot pass for it.
  bit pattern [2][CHAINS][$];
  logic observed [2][CHAINS][$];

  function automatic bit pattern_bit(int load, int chain, int index, ref bit [31:0] lfsr);
    if (index < ALTERNATING) begin
      return bit'((index + chain + load) % 2);
    end
    if (index < ALTERNATING + WALKING) begin
      return (index - ALTERNATING) % (11 + 2 * chain) == (chain + 3 * load) % (11 + 2 * chain);
    end
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    return lfsr[0];
  endfunction

  // CLOCKING
  // Inputs change and outputs are sampled while the clock is low, a quarter period
  // before each rising edge.
  task automatic clock_cycle();
    #(QUARTER);
    clk = 1'b1;
    #(HALF_PERIOD);
    clk = 1'b0;
    #(QUARTER);
  endtask

  // The clocks stop low, scan_en moves, and the next rising edge comes exactly
  // enable_bound_ns later.
  task automatic change_enable(logic value);
    #(STOP);
    scan_en = value;
    #(enable_bound_ns);
    clk = 1'b1;
    #(HALF_PERIOD);
    clk = 1'b0;
    #(QUARTER);
  endtask

  // SEQUENCE
  // The first rising edge of each shift sees scan_en just changed, so the shift is
  // entered with the first pattern bit already on scan_in.
  initial begin
    bit [31:0] lfsr [2][CHAINS];
    int failures;

    #0;
    for (int load = 0; load < 2; load++) begin
      for (int c = 0; c < CHAINS; c++) begin
        lfsr[load][c] = 32'h1357_9bdf + 32'h0101_0101 * c + 32'h2468_ace0 * load;
        for (int i = 0; i < pattern_bits; i++) begin
          pattern[load][c].push_back(pattern_bit(load, c, i, lfsr[load][c]));
        end
      end
    end

    for (int load = 0; load < 2; load++) begin
      for (int c = 0; c < CHAINS; c++) begin
        observed[load][c].push_back(scan_out[c]);
        scan_in[c] = pattern[load][c][0];
      end
      change_enable(1'b1);
      for (int n = 1; n < cycles; n++) begin
        for (int c = 0; c < CHAINS; c++) begin
          observed[load][c].push_back(scan_out[c]);
          scan_in[c] = n < pattern_bits ? pattern[load][c][n] : 1'b0;
        end
        clock_cycle();
      end
      if (load == 0) begin
        change_enable(1'b0);
        for (int n = 1; n < CAPTURES; n++) begin
          clock_cycle();
        end
        $display("SCAN capture: %0d functional edges with scan_en low", CAPTURES);
      end
    end

    failures = 0;
    for (int load = 0; load < 2; load++) begin
      failures += check_chains(load);
    end
    if (failures) begin
      $error("SCAN SHIFT FAILED: %0d chain loads of %0d", failures, 2 * CHAINS);
    end else begin
      $display("SCAN SHIFT PASSED: %0d chains, two loads of %0d shift cycles, scan_en changed with the clocks stopped, %0.3f ns before the next edge",
               CHAINS, cycles, enable_bound_ns);
    end
    $finish;
  end

  // CHECK
  // The latency is the delay at which the whole pattern reappears unchanged. A match of the
  // inverted pattern is reported as an inverting chain.
  function automatic bit arrives(int load, int chain, int delay, bit inverted);
    for (int i = 0; i < pattern_bits; i++) begin
      if (observed[load][chain][i + delay] !== (pattern[load][chain][i] ^ inverted)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic int check_chains(int load);
    int failures = 0;

    for (int c = 0; c < CHAINS; c++) begin
      int delay = -1;
      bit inverted = 0;
      int first_known = -1;

      for (int d = 0; d <= longest + MARGIN && delay < 0; d++) begin
        if (arrives(load, c, d, 0)) begin
          delay = d;
        end else if (arrives(load, c, d, 1)) begin
          delay = d;
          inverted = 1;
        end
      end
      for (int n = 0; n < cycles && first_known < 0; n++) begin
        if (!$isunknown(observed[load][c][n])) begin
          first_known = n;
        end
      end

      if (delay < 0) begin
        $display("FAIL load %0d chain %0d: the pattern does not reach scan_out[%0d] at any latency up to %0d (stitched %0d, first known output at cycle %0d)",
                 load, c, c, longest + MARGIN, length[c], first_known);
        failures++;
      end else if (inverted) begin
        $display("FAIL load %0d chain %0d: scan_out[%0d] gives the inverted pattern after %0d cycles", load, c, c, delay);
        failures++;
      end else if (delay != length[c]) begin
        $display("FAIL load %0d chain %0d: the pattern arrives after %0d cycles, stitched length %0d", load, c, delay,
                 length[c]);
        failures++;
      end else begin
        $display("SCAN load %0d chain %0d: %0d cycles, stitched %0d, %0d bits checked, first known output at cycle %0d",
                 load, c, delay, length[c], pattern_bits, first_known);
      end
    end
    return failures;
  endfunction

endmodule
