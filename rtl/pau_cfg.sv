// AXI4-Lite register file with working and committed configuration sets.
module pau_cfg
  import pau_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [11:0] cfg_awaddr,
  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  output logic [1:0]  cfg_bresp,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  input  logic [11:0] cfg_araddr,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic        cfg_irq,

  output snapshot_t   cfg_snap,
  output logic        cfg_snap_valid,
  output logic        cfg_enable,

  input  logic        ev_pix_err,
  input  logic        ev_ref_err,
  input  logic        ev_frame_done,
  input  logic        ev_scene,
  input  logic [15:0] st_frame_count,
  input  logic [11:0] st_scene_count
);

  // REGISTER MAP
  localparam int NUM_REGS = 16;

  localparam logic [3:0] A_CTRL        = 4'h0;
  localparam logic [3:0] A_STATUS      = 4'h1;
  localparam logic [3:0] A_GEOMETRY    = 4'h2;
  localparam logic [3:0] A_CHANGE_THR  = 4'h3;
  localparam logic [3:0] A_STATIC      = 4'h4;
  localparam logic [3:0] A_SCENE_THR   = 4'h5;
  localparam logic [3:0] A_VAR_THR01   = 4'h6;
  localparam logic [3:0] A_VAR_THR2    = 4'h7;
  localparam logic [3:0] A_QTABLE0     = 4'h8;
  localparam logic [3:0] A_IRQ_STATUS  = 4'hC;
  localparam logic [3:0] A_IRQ_ENABLE  = 4'hD;
  localparam logic [3:0] A_FRAME_COUNT = 4'hE;
  localparam logic [3:0] A_SCENE_COUNT = 4'hF;

  // DEFAULTS
  localparam snapshot_t DEFAULTS = '{
    wblk:          6'd40,
    hrow:          8'd180,
    change_thr:    14'd1024,
    static_thr:    14'd64,
    static_frames: 7'd2,
    scene_thr:     12'd1800,
    var_thr0:      16'd64,
    var_thr1:      16'd256,
    var_thr2:      16'd1024,
    qtable:        128'd0
  };

  // WRITE CHANNELS
  // AW and W are taken together. Their ready rises one cycle after both valids are seen.
  logic        write_ready;
  logic        write_fire;
  logic        write_pending;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strb;

  assign write_fire  = write_ready & cfg_awvalid & cfg_wvalid;
  assign cfg_awready = write_ready;
  assign cfg_wready  = write_ready;
  assign cfg_bresp   = 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ready   <= 1'b0;
      write_pending <= 1'b0;
      cfg_bvalid    <= 1'b0;
    end else begin
      write_ready   <= cfg_awvalid & cfg_wvalid & !write_ready & !write_pending & !cfg_bvalid;
      write_pending <= write_fire;
      if (write_pending)
        cfg_bvalid <= 1'b1;
      else if (cfg_bready)
        cfg_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_word <= '0;
      write_data <= '0;
      write_strb <= '0;
    end else if (write_fire) begin
      write_word <= cfg_awaddr[11:2];
      write_data <= cfg_wdata;
      write_strb <= cfg_wstrb;
    end
  end

  // WRITE DECODE
  logic [NUM_REGS-1:0] write_hit;

  always_comb begin
    for (int r = 0; r < NUM_REGS; r++)
      write_hit[r] = write_pending & (write_word == 10'(r));
  end

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] data,
                                               input logic [3:0] strobes);
    for (int b = 0; b < 4; b++)
      merge_bytes[8*b +: 8] = strobes[b] ? data[8*b +: 8] : old_value[8*b +: 8];
  endfunction

  // READ VALUES
  logic [NUM_REGS-1:0][31:0] reg_value;
  logic                      enable;
  logic                      committed_valid;
  logic [3:0]                irq_status;
  logic [3:0]                irq_enable;
  snapshot_t                 working;

  always_comb begin
    reg_value                = '0;
    reg_value[A_CTRL]        = {31'd0, enable};
    reg_value[A_STATUS]      = {31'd0, committed_valid};
    reg_value[A_GEOMETRY]    = {8'd0, working.hrow, 10'd0, working.wblk};
    reg_value[A_CHANGE_THR]  = {18'd0, working.change_thr};
    reg_value[A_STATIC]      = {9'd0, working.static_frames, 2'd0, working.static_thr};
    reg_value[A_SCENE_THR]   = {20'd0, working.scene_thr};
    reg_value[A_VAR_THR01]   = {working.var_thr1, working.var_thr0};
    reg_value[A_VAR_THR2]    = {16'd0, working.var_thr2};
    for (int k = 0; k < 4; k++)
      reg_value[A_QTABLE0 + 4'(k)] = working.qtable[32*k +: 32];
    reg_value[A_IRQ_STATUS]  = {28'd0, irq_status};
    reg_value[A_IRQ_ENABLE]  = {28'd0, irq_enable};
    reg_value[A_FRAME_COUNT] = {16'd0, st_frame_count};
    reg_value[A_SCENE_COUNT] = {20'd0, st_scene_count};
  end

  // CONTROL AND STATUS
  logic commit;
  logic [31:0] ctrl_merged;

  assign ctrl_merged = merge_bytes(reg_value[A_CTRL], write_data, write_strb);
  assign commit      = write_hit[A_CTRL] & ctrl_merged[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable          <= 1'b0;
      committed_valid <= 1'b0;
    end else begin
      if (write_hit[A_CTRL])
        enable <= ctrl_merged[0];
      if (commit)
        committed_valid <= 1'b1;
    end
  end

  // WORKING SET
  // Every register has its own clock gate, opened only by a write to its address.
  localparam int NUM_GATES = 11;
  localparam logic [3:0] GATE_WORD [NUM_GATES] = '{
    A_GEOMETRY, A_CHANGE_THR, A_STATIC, A_SCENE_THR, A_VAR_THR01, A_VAR_THR2,
    A_QTABLE0, A_QTABLE0 + 4'd1, A_QTABLE0 + 4'd2, A_QTABLE0 + 4'd3, A_IRQ_ENABLE
  };

  logic [NUM_GATES-1:0] gate_clk;

  for (genvar g = 0; g < NUM_GATES; g++) begin : g_gate
    pau_clock_gate u_cg (
      .clk    (clk),
      .en     (write_hit[GATE_WORD[g]] | !rst_n),
      .test_en(scan_en),
      .gclk   (gate_clk[g])
    );
  end

  // Out-of-range geometry is clamped as it is written, so a read returns the value in use.
  logic [31:0] geometry_merged;
  logic [5:0]  wblk_clamped;
  logic [7:0]  hrow_clamped;
  logic [5:0]  work_wblk;
  logic [7:0]  work_hrow;

  assign geometry_merged = merge_bytes(reg_value[A_GEOMETRY], write_data, write_strb);
  assign wblk_clamped = (geometry_merged[5:0] < 6'd2) ? 6'd2
                      : (geometry_merged[5:0] > 6'(MAX_WBLK)) ? 6'(MAX_WBLK)
                      : geometry_merged[5:0];
  assign hrow_clamped = (geometry_merged[23:16] < 8'd8) ? 8'd8
                      : (geometry_merged[23:16] > 8'(MAX_HROW)) ? 8'(MAX_HROW)
                      : geometry_merged[23:16];

  always_ff @(posedge gate_clk[0]) begin
    if (!rst_n) begin
      work_wblk <= DEFAULTS.wblk;
      work_hrow <= DEFAULTS.hrow;
    end else begin
      work_wblk <= wblk_clamped;
      work_hrow <= hrow_clamped;
    end
  end

  logic [31:0] change_merged;
  logic [13:0] work_change_thr;

  assign change_merged = merge_bytes(reg_value[A_CHANGE_THR], write_data, write_strb);

  always_ff @(posedge gate_clk[1]) begin
    if (!rst_n)
      work_change_thr <= DEFAULTS.change_thr;
    else
      work_change_thr <= change_merged[13:0];
  end

  logic [31:0] static_merged;
  logic [13:0] work_static_thr;
  logic [6:0]  work_static_frames;

  assign static_merged = merge_bytes(reg_value[A_STATIC], write_data, write_strb);

  always_ff @(posedge gate_clk[2]) begin
    if (!rst_n) begin
      work_static_thr    <= DEFAULTS.static_thr;
      work_static_frames <= DEFAULTS.static_frames;
    end else begin
      work_static_thr    <= static_merged[13:0];
      work_static_frames <= static_merged[22:16];
    end
  end

  logic [31:0] scene_merged;
  logic [11:0] work_scene_thr;

  assign scene_merged = merge_bytes(reg_value[A_SCENE_THR], write_data, write_strb);

  always_ff @(posedge gate_clk[3]) begin
    if (!rst_n)
      work_scene_thr <= DEFAULTS.scene_thr;
    else
      work_scene_thr <= scene_merged[11:0];
  end

  logic [31:0] var01_merged;
  logic [15:0] work_var_thr0;
  logic [15:0] work_var_thr1;

  assign var01_merged = merge_bytes(reg_value[A_VAR_THR01], write_data, write_strb);

  always_ff @(posedge gate_clk[4]) begin
    if (!rst_n) begin
      work_var_thr0 <= DEFAULTS.var_thr0;
      work_var_thr1 <= DEFAULTS.var_thr1;
    end else begin
      work_var_thr0 <= var01_merged[15:0];
      work_var_thr1 <= var01_merged[31:16];
    end
  end

  logic [31:0] var2_merged;
  logic [15:0] work_var_thr2;

  assign var2_merged = merge_bytes(reg_value[A_VAR_THR2], write_data, write_strb);

  always_ff @(posedge gate_clk[5]) begin
    if (!rst_n)
      work_var_thr2 <= DEFAULTS.var_thr2;
    else
      work_var_thr2 <= var2_merged[15:0];
  end

  logic [127:0] work_qtable;

  for (genvar k = 0; k < 4; k++) begin : g_qtable
    logic [31:0] value;

    always_ff @(posedge gate_clk[6 + k]) begin
      if (!rst_n)
        value <= DEFAULTS.qtable[32*k +: 32];
      else
        value <= merge_bytes(reg_value[A_QTABLE0 + 4'(k)], write_data, write_strb);
    end

    assign work_qtable[32*k +: 32] = value;
  end

  logic [31:0] irq_enable_merged;

  assign irq_enable_merged = merge_bytes(reg_value[A_IRQ_ENABLE], write_data, write_strb);

  always_ff @(posedge gate_clk[10]) begin
    if (!rst_n)
      irq_enable <= 4'd0;
    else
      irq_enable <= irq_enable_merged[3:0];
  end

  assign working = '{
    wblk:          work_wblk,
    hrow:          work_hrow,
    change_thr:    work_change_thr,
    static_thr:    work_static_thr,
    static_frames: work_static_frames,
    scene_thr:     work_scene_thr,
    var_thr0:      work_var_thr0,
    var_thr1:      work_var_thr1,
    var_thr2:      work_var_thr2,
    qtable:        work_qtable
  };

  // COMMITTED SET
  logic      clk_commit;
  snapshot_t committed;

  pau_clock_gate u_cg_commit (
    .clk    (clk),
    .en     (commit | !rst_n),
    .test_en(scan_en),
    .gclk   (clk_commit)
  );

  always_ff @(posedge clk_commit) begin
    if (!rst_n)
      committed <= DEFAULTS;
    else
      committed <= working;
  end

  assign cfg_snap       = committed;
  assign cfg_snap_valid = committed_valid;
  assign cfg_enable     = enable;

  // INTERRUPTS
  // Core events last two core cycles, so this edge sees each exactly once. A new event wins over a clear.
  logic [3:0] irq_events;
  logic [3:0] irq_clear;

  assign irq_events = {ev_ref_err, ev_pix_err, ev_scene, ev_frame_done};
  assign irq_clear  = (write_hit[A_IRQ_STATUS] & write_strb[0]) ? write_data[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= 4'd0;
      cfg_irq    <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      cfg_irq    <= |(irq_status & irq_enable);
    end
  end

  // READ CHANNELS
  // Read data is taken from the registers at the edge that also performs a pending write,
  // so a read and a write of one register that meet there return the old value.
  logic       read_ready;
  logic       read_fire;
  logic       read_pending;
  logic [9:0] read_word;

  assign read_fire   = read_ready & cfg_arvalid;
  assign cfg_arready = read_ready;
  assign cfg_rresp   = 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ready   <= 1'b0;
      read_pending <= 1'b0;
      read_word    <= '0;
      cfg_rvalid   <= 1'b0;
      cfg_rdata    <= '0;
    end else begin
      read_ready   <= cfg_arvalid & !read_ready & !read_pending & !cfg_rvalid;
      read_pending <= read_fire;
      if (read_fire)
        read_word <= cfg_araddr[11:2];
      if (read_pending) begin
        cfg_rvalid <= 1'b1;
        cfg_rdata  <= (read_word < 10'(NUM_REGS)) ? reg_value[read_word[3:0]] : 32'd0;
      end else if (cfg_rready) begin
        cfg_rvalid <= 1'b0;
      end
    end
  end

endmodule
