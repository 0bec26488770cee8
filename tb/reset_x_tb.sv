// Checks in four states that every control output is known after both resets at their minimum length.
`timescale 1ns/1ps

module reset_x_tb;

  localparam int RESET_CYCLES = 8;      // minimum assertion, in cycles of the domain's own clock
  localparam int IDLE_CYCLES = 200;     // core cycles in each idle phase

  // CLOCKS
  // Both clocks change in one process, so their rising edges are aligned without a race.
  logic clk_core = 1'b0;
  logic clk_ctrl = 1'b0;

  initial begin
    forever begin
      #0.5;
      clk_core = 1'b1;
      clk_ctrl = ~clk_ctrl;
      #0.5;
      clk_core = 1'b0;
    end
  end

  // IDLE INPUTS
  logic       rst_core_n = 1'b0;
  logic       rst_ctrl_n = 1'b0;
  logic       ready = 1'b0;             // dec_tready, rec_tready, cfg_bready and cfg_rready

  // OUTPUTS
  logic [7:0]   scan_out;
  logic         pix_tready;
  logic         ref_tready;
  logic [127:0] dec_tdata;
  logic         dec_tvalid;
  logic [8:0]   dec_tuser;
  logic         dec_tlast;
  logic [63:0]  rec_tdata;
  logic         rec_tvalid;
  logic         rec_tlast;
  logic         cfg_awready;
  logic         cfg_wready;
  logic [1:0]   cfg_bresp;
  logic         cfg_bvalid;
  logic         cfg_arready;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         cfg_rvalid;
  logic         cfg_irq;

  pau dut (
    .clk_core   (clk_core),
    .clk_ctrl   (clk_ctrl),
    .rst_core_n (rst_core_n),
    .rst_ctrl_n (rst_ctrl_n),
    .scan_en    (1'b0),
    .scan_in    (8'b0),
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
    .dec_tready (ready),
    .dec_tuser  (dec_tuser),
    .dec_tlast  (dec_tlast),
    .rec_tdata  (rec_tdata),
    .rec_tvalid (rec_tvalid),
    .rec_tready (ready),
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
    .cfg_bready (ready),
    .cfg_araddr (12'b0),
    .cfg_arvalid(1'b0),
    .cfg_arready(cfg_arready),
    .cfg_rdata  (cfg_rdata),
    .cfg_rresp  (cfg_rresp),
    .cfg_rvalid (cfg_rvalid),
    .cfg_rready (ready),
    .cfg_irq    (cfg_irq)
  );

  // CHECKS
  int failures = 0;
  int unknown_data_cycles = 0;
  int first_failure [string];

  task automatic expect_known(string name, logic [15:0] value, int cycle);
    if ($isunknown(value)) begin
      failures++;
      if (!first_failure.exists(name)) begin
        first_failure[name] = cycle;
        $display("FAIL %s is %0b at core cycle %0d after both resets ended", name, value, cycle);
      end
    end
  endtask

  task automatic check_outputs(int cycle);
    expect_known("pix_tready", pix_tready, cycle);
    expect_known("ref_tready", ref_tready, cycle);
    expect_known("dec_tvalid", dec_tvalid, cycle);
    expect_known("dec_tuser", dec_tuser, cycle);
    expect_known("dec_tlast", dec_tlast, cycle);
    expect_known("rec_tvalid", rec_tvalid, cycle);
    expect_known("rec_tlast", rec_tlast, cycle);
    expect_known("cfg_awready", cfg_awready, cycle);
    expect_known("cfg_wready", cfg_wready, cycle);
    expect_known("cfg_bvalid", cfg_bvalid, cycle);
    expect_known("cfg_bresp", cfg_bresp, cycle);
    expect_known("cfg_arready", cfg_arready, cycle);
    expect_known("cfg_rvalid", cfg_rvalid, cycle);
    expect_known("cfg_rresp", cfg_rresp, cycle);
    expect_known("cfg_irq", cfg_irq, cycle);
    expect_known("scan_out", scan_out, cycle);
    if ($isunknown({dec_tdata, rec_tdata, cfg_rdata})) begin
      unknown_data_cycles++;
    end
  endtask

  // RESETS, THEN IDLE
  // Both pins fall at time 0 and each rises after 8 rising edges of its own clock. The
  // outputs are then sampled at every falling core edge, first with every ready input low,
  // so that an unknown valid cannot drain, and then with them high.
  initial begin
    int cycle;

    // The design's own assertions are held off until the pins rise: from an unknown start
    // the synchronized resets are X for the first two edges, and an immediate assertion
    // behind 'if (!rst_n)' then takes the X as a failure.
    $assertoff(0, dut);

    // A simulator that starts its registers at 0 would pass this bench without a test.
    #0.25;
    if (!$isunknown({pix_tready, ref_tready, dec_tvalid, rec_tvalid, cfg_awready, cfg_arready, cfg_bvalid, cfg_rvalid})) begin
      $fatal(1, "RESET X FAILED: the registers do not start unknown, so the bench shows nothing");
    end

    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge clk_ctrl);
        @(negedge clk_core);
        rst_ctrl_n = 1'b1;
      end
    join
    $asserton(0, dut);

    cycle = 0;
    repeat (2 * IDLE_CYCLES) begin
      @(negedge clk_core);
      check_outputs(cycle);
      cycle++;
      if (cycle == IDLE_CYCLES) begin
        ready = 1'b1;
      end
    end

    $display("RESET data outputs (dec_tdata, rec_tdata, cfg_rdata) unknown in %0d of %0d cycles, which is allowed",
             unknown_data_cycles, cycle);
    if (failures) begin
      $error("RESET X FAILED: %0d unknown control outputs, %0d samples", first_failure.num(), failures);
    end else begin
      $display("RESET X PASSED: 16 control outputs known for %0d core cycles after both resets", cycle);
    end
    $finish;
  end

endmodule
