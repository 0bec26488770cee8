// Two back-to-back frames with every output ready, timed and checked at the ports.
module pau_frame_tb;
  import pau_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] REG_CTRL        = 12'h000;
  localparam logic [11:0] REG_GEOMETRY    = 12'h008;
  localparam logic [11:0] REG_CHANGE_THR  = 12'h00C;
  localparam logic [11:0] REG_STATIC      = 12'h010;
  localparam logic [11:0] REG_SCENE_THR   = 12'h014;
  localparam logic [11:0] REG_VAR_THR01   = 12'h018;
  localparam logic [11:0] REG_VAR_THR2    = 12'h01C;
  localparam logic [11:0] REG_QTABLE0     = 12'h020;
  localparam logic [11:0] REG_FRAME_COUNT = 12'h038;

  // DECISION SETTINGS
  localparam int          CHANGE_THR    = 400;
  localparam int          STATIC_THR    = 48;
  localparam int          STATIC_FRAMES = 1;
  localparam int          SCENE_THR     = 600;
  localparam logic [31:0] VAR_THR01     = {16'd256, 16'd64};
  localparam logic [31:0] VAR_THR2      = 32'd1024;
  localparam logic [31:0] QTABLE[4]     = '{32'h7654_3210, 32'hFEDC_BA98, 32'h0123_4567, 32'h89AB_CDEF};

  localparam int FRAMES = 2;
  localparam longint IDLE_WATCHDOG = 60000;
  localparam int TAIL_CYCLES = 2000;  // quiet ports after the last frame record

  // CLOCKS, RESETS AND PORTS
  real          period_ns = 1.0;
  logic         clk_core = 1'b0;
  logic         clk_ctrl = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_ctrl_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 8'h00;
  logic [7:0]   scan_out;

  logic [63:0]  pix_tdata = '0;
  logic         pix_tvalid = 1'b0;
  logic         pix_tready;
  logic         pix_tuser = 1'b0;
  logic         pix_tlast = 1'b0;

  logic [127:0] ref_tdata = '0;
  logic         ref_tvalid = 1'b0;
  logic         ref_tready;
  logic [8:0]   ref_tuser = '0;
  logic         ref_tlast = 1'b0;

  logic [127:0] dec_tdata;
  logic         dec_tvalid;
  logic         dec_tready = 1'b1;
  logic [8:0]   dec_tuser;
  logic         dec_tlast;

  logic [63:0]  rec_tdata;
  logic         rec_tvalid;
  logic         rec_tready = 1'b1;
  logic         rec_tlast;

  logic [11:0]  cfg_awaddr = '0;
  logic         cfg_awvalid = 1'b0;
  logic         cfg_awready;
  logic [31:0]  cfg_wdata = '0;
  logic [3:0]   cfg_wstrb = 4'hF;
  logic         cfg_wvalid = 1'b0;
  logic         cfg_wready;
  logic [1:0]   cfg_bresp;
  logic         cfg_bvalid;
  logic         cfg_bready = 1'b1;
  logic [11:0]  cfg_araddr = '0;
  logic         cfg_arvalid = 1'b0;
  logic         cfg_arready;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         cfg_rvalid;
  logic         cfg_rready = 1'b1;
  logic         cfg_irq;

  pau dut (.*);

  // GEOMETRY
  int           wblk = MAX_WBLK;
  int           hrow = MAX_HROW;
  int           width;
  int           height;
  int           beats_per_line;
  int           dec_beats_per_frame;
  int           blocks_wide;
  int           block_rows;
  int           blocks_per_frame;

  // RUN STATE
  longint       cycle = 0;
  longint       cycle_limit = 0;
  longint       last_progress = 0;
  string        dump_dir = "";
  int           pix_fd = 0;
  int           dec_fd = 0;
  int           rec_fd = 0;
  int           cfg_fd = 0;

  // PICTURE LAYERS
  // Topmost first, the background last. A layer's content moves by
  // (vx, vy) input pixels a frame, so its blocks should find dx = -vx/4 and
  // dy = -vy/4 in the second frame.
  localparam int LAYERS = 4;
  localparam int CONTRAST[4] = '{24, 64, 128, 208};
  int           layer_x[LAYERS];
  int           layer_y[LAYERS];
  int           layer_w[LAYERS];
  int           layer_h[LAYERS];
  int           layer_vx[LAYERS] = '{120, 0, 20, -12};
  int           layer_vy[LAYERS] = '{-28, 0, -12, 8};
  int           layer_base[LAYERS] = '{150, 96, 170, 128};
  bit           layer_noisy[LAYERS] = '{1'b1, 1'b0, 1'b1, 1'b1};

  // PIXEL DRIVER
  bit           pix_run = 1'b0;
  bit           pix_will = 1'b0;
  int           pix_frame = 0;
  int           pix_line = 0;
  int           pix_beat = 0;

  // MEMORY AGENT
  logic [137:0] ref_queue[$];         // {tlast, tuser[8:0], tdata}
  bit           ref_will = 1'b0;
  longint       ref_taken = 0;

  // OUTPUT CHECKERS
  int           dec_frame = 0;
  int           dec_index = 0;
  int           rec_frame = 0;
  int           rec_block = 0;
  int           changed_blocks = 0;
  int           frames_done = 0;

  // PORT TIMES
  longint       first_beat_cycle[FRAMES];
  longint       last_beat_cycle[FRAMES];
  longint       frame_record_cycle[FRAMES];
  longint       block_cycle[FRAMES][];

  // FAILURE
  function automatic void fail(string message);
    $display("cycle %0d: %s", cycle, message);
    $display("BENCH FAIL: %s", message);
    $fatal(1, message);
  endfunction

  // PICTURE
  function automatic int unsigned mix(int unsigned a, int unsigned b, int unsigned c, int unsigned d);
    int unsigned h = 32'h9E37_79B9 ^ a;
    h = (h ^ b) * 32'h85EB_CA6B;
    h = h ^ (h >> 13);
    h = (h ^ c) * 32'hC2B2_AE35;
    h = h ^ (h >> 16);
    h = (h ^ d) * 32'h27D4_EB2F;
    h = h ^ (h >> 15);
    return h;
  endfunction

  function automatic void place_layers();
    layer_x = '{width / 2, width / 8, (5 * width) / 8, 0};
    layer_y = '{height / 5, height / 2, (5 * height) / 8, 0};
    layer_w = '{width / 5, width / 6, width / 4, width};
    layer_h = '{height / 4, height / 5, height / 4, height};
  endfunction

  // Each 4x4 cell takes one value from a hash, with a contrast that changes
  // every 64 pixels, plus a fine pattern that moves with the layer and noise
  // that does not.
  function automatic logic [7:0] pixel(int frame, int x, int y);
    int layer = LAYERS - 1;
    int origin_x;
    int origin_y;
    int tx;
    int ty;
    int amplitude;
    int value;
    for (int l = 0; l < LAYERS - 1; l++) begin
      origin_x = layer_x[l] + layer_vx[l] * frame;
      origin_y = layer_y[l] + layer_vy[l] * frame;
      if (x >= origin_x && x < origin_x + layer_w[l] && y >= origin_y && y < origin_y + layer_h[l]) begin
        layer = l;
        break;
      end
    end
    tx = x - layer_vx[layer] * frame - layer_x[layer];
    ty = y - layer_vy[layer] * frame - layer_y[layer];
    amplitude = CONTRAST[mix(layer, 5, tx >>> 6, ty >>> 6) % 4];
    value = layer_base[layer] + ((int'(mix(layer, 1, tx >>> 2, ty >>> 2) & 255) - 128) * amplitude >>> 8);
    value += int'(mix(layer, 2, tx, ty) % 7) - 3;
    if (layer_noisy[layer])
      value += int'(mix(layer + 16, frame, x, y) % 5) - 2;
    return (value < 0) ? 8'd0 : (value > 255) ? 8'd255 : 8'(value);
  endfunction

  function automatic logic [63:0] pixel_beat(int frame, int line, int beat);
    logic [63:0] data;
    for (int i = 0; i < 8; i++)
      data[8 * i +: 8] = pixel(frame, 8 * beat + i, line);
    return data;
  endfunction

  // Sixteen quarter pixels, each (s + 8) >> 4 of its 4x4 input pixels.
  function automatic logic [127:0] quarter_word(int frame, int line, int word);
    logic [127:0] data;
    int sum;
    for (int i = 0; i < 16; i++) begin
      sum = 0;
      for (int dy = 0; dy < 4; dy++)
        for (int dx = 0; dx < 4; dx++)
          sum += int'(pixel(frame, 4 * (16 * word + i) + dx, 4 * line + dy));
      data[8 * i +: 8] = 8'((sum + 8) >> 4);
    end
    return data;
  endfunction

  // AXI4-LITE MASTER
  // Inputs change at a falling edge of clk_core, and a handshake is judged
  // at the falling edge just before a rising edge of clk_ctrl.
  task automatic to_control_edge();
    @(negedge clk_core);
    if (clk_ctrl)
      @(negedge clk_core);
  endtask

  task automatic axi_write(logic [11:0] addr, logic [31:0] data);
    bit aw_will;
    bit w_will;
    bit b_will;
    to_control_edge();
    cfg_awaddr = addr;
    cfg_wdata = data;
    cfg_wstrb = 4'hF;
    cfg_awvalid = 1'b1;
    cfg_wvalid = 1'b1;
    cfg_bready = 1'b1;
    while (cfg_awvalid || cfg_wvalid) begin
      aw_will = cfg_awvalid && cfg_awready === 1'b1;
      w_will = cfg_wvalid && cfg_wready === 1'b1;
      to_control_edge();
      if (aw_will)
        cfg_awvalid = 1'b0;
      if (w_will)
        cfg_wvalid = 1'b0;
    end
    do begin
      b_will = cfg_bvalid === 1'b1;
      if (b_will && cfg_bresp !== 2'b00)
        fail($sformatf("write of 0x%03h answered %b", addr, cfg_bresp));
      to_control_edge();
    end while (!b_will);
    if (cfg_fd != 0)
      $fwrite(cfg_fd, "%h\n", {addr, data});
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data);
    bit ar_will;
    bit r_will;
    to_control_edge();
    cfg_araddr = addr;
    cfg_arvalid = 1'b1;
    cfg_rready = 1'b1;
    while (cfg_arvalid) begin
      ar_will = cfg_arready === 1'b1;
      to_control_edge();
      if (ar_will)
        cfg_arvalid = 1'b0;
    end
    do begin
      r_will = cfg_rvalid === 1'b1;
      data = cfg_rdata;
      to_control_edge();
    end while (!r_will);
  endtask

  // PIXEL DRIVER
  // tvalid stays high from the first beat of the first frame to the last
  // beat of the last, so the block alone sets the pace.
  function automatic void step_pix();
    if (pix_will) begin
      pix_will = 1'b0;
      pix_tvalid = 1'b0;
      pix_beat++;
      if (pix_beat == beats_per_line) begin
        pix_beat = 0;
        pix_line++;
      end
      if (pix_line == height) begin
        pix_line = 0;
        pix_frame++;
      end
    end
    if (pix_tvalid || !pix_run || pix_frame >= FRAMES)
      return;
    pix_tdata = pixel_beat(pix_frame, pix_line, pix_beat);
    pix_tuser = pix_line == 0 && pix_beat == 0;
    pix_tlast = pix_beat == beats_per_line - 1;
    pix_tvalid = 1'b1;
  endfunction

  // MEMORY AGENT
  // Every dec_ beat is queued as it leaves and offered on ref_ from then on,
  // so the reference is there as early as the block could ask for it.
  function automatic void step_ref();
    if (ref_will) begin
      ref_will = 1'b0;
      ref_tvalid = 1'b0;
      void'(ref_queue.pop_front());
      ref_taken++;
    end
    if (ref_tvalid || ref_queue.size() == 0)
      return;
    {ref_tlast, ref_tuser, ref_tdata} = ref_queue[0];
    ref_tvalid = 1'b1;
  endfunction

  // OUTPUT CHECKERS
  function automatic void take_pix();
    if (pix_tuser)
      first_beat_cycle[pix_frame] = cycle;
    if (pix_tlast && pix_line == height - 1)
      last_beat_cycle[pix_frame] = cycle;
    if (pix_fd != 0)
      $fwrite(pix_fd, "%h\n", {pix_tlast, pix_tuser, pix_tdata});
  endfunction

  function automatic void take_dec(logic [137:0] beat);
    logic [137:0] expected;
    int line;
    int word;
    if ($isunknown(beat))
      fail($sformatf("dec_ beat with unknown bits: %h", beat));
    if (dec_frame >= FRAMES)
      fail($sformatf("dec_ beat after the last frame: %h", beat));
    line = dec_index / wblk;
    word = dec_index % wblk;
    expected = {word == wblk - 1, 8'(dec_frame), dec_index == 0, quarter_word(dec_frame, line, word)};
    if (beat !== expected)
      fail($sformatf("dec_ beat %0d of frame %0d (quarter line %0d, word %0d): got %h, expected %h", dec_index,
                     dec_frame, line, word, beat, expected));
    ref_queue.push_back(beat);
    if (dec_fd != 0)
      $fwrite(dec_fd, "%h\n", beat);
    dec_index++;
    if (dec_index == dec_beats_per_frame) begin
      dec_index = 0;
      dec_frame++;
    end
  endfunction

  // Records must come in raster order, then the frame record. Frame 0 has no
  // reference and every later frame must be searched with one.
  function automatic void take_rec(logic [64:0] record);
    logic [63:0] data = record[63:0];
    int bx;
    int by;
    bit no_ref_expected = rec_frame == 0;
    if ($isunknown(record))
      fail($sformatf("record with unknown bits: %h", record));
    if (rec_frame >= FRAMES)
      fail($sformatf("record after the last frame record: %h", record));
    if (rec_fd != 0)
      $fwrite(rec_fd, "%h\n", record);

    if (record[64]) begin
      if (data[63:62] != REC_FRAME)
        fail($sformatf("frame %0d: rec_tlast on a record of type %b", rec_frame, data[63:62]));
      if (rec_block != blocks_per_frame)
        fail($sformatf("frame %0d: frame record after %0d of %0d block records", rec_frame, rec_block,
                       blocks_per_frame));
      if (data[61:54] != 8'(rec_frame) || data[53] || data[52] != no_ref_expected || data[51])
        fail($sformatf("frame %0d: frame record tag %0d short %b no_ref %b ref_lost %b", rec_frame, data[61:54],
                       data[53], data[52], data[51]));
      if (int'(data[37:26]) != blocks_per_frame || int'(data[49:38]) != changed_blocks ||
          data[50] != (changed_blocks >= SCENE_THR) || data[25:0] != 0)
        fail($sformatf("frame %0d: frame record counts %0d blocks and %0d changes, scene %b; saw %0d changes",
                       rec_frame, data[37:26], data[49:38], data[50], changed_blocks));
      frame_record_cycle[rec_frame] = cycle;
      rec_frame++;
      rec_block = 0;
      changed_blocks = 0;
      frames_done = rec_frame;
      return;
    end

    bx = rec_block % blocks_wide;
    by = rec_block / blocks_wide;
    if (data[63:62] != REC_BLOCK)
      fail($sformatf("frame %0d: record of type %b without rec_tlast", rec_frame, data[63:62]));
    if (rec_block >= blocks_per_frame)
      fail($sformatf("frame %0d: block record beyond the %0d blocks of the frame", rec_frame, blocks_per_frame));
    if (int'(data[61:55]) != bx || int'(data[54:49]) != by)
      fail($sformatf("frame %0d: block record %0d is block (%0d, %0d), expected (%0d, %0d)", rec_frame, rec_block,
                     data[61:55], data[54:49], bx, by));
    if (data[2] != no_ref_expected)
      fail($sformatf("frame %0d: block (%0d, %0d) has no-reference flag %b", rec_frame, bx, by, data[2]));
    if (no_ref_expected && (data[48:35] != 0 || data[34:28] != 32 || data[27:23] != 8 || !data[0]))
      fail($sformatf("frame %0d: no-reference block (%0d, %0d) reports %h", rec_frame, bx, by, data));
    block_cycle[rec_frame][rec_block] = cycle;
    changed_blocks += data[0];
    rec_block++;
  endfunction

  // Handshakes are decided at the falling edge from values that hold until
  // the next rising edge.
  function automatic void observe_ports();
    pix_will = pix_tvalid && pix_tready === 1'b1;
    if (pix_will) begin
      take_pix();
      last_progress = cycle;
    end
    ref_will = ref_tvalid && ref_tready === 1'b1;
    if (ref_will)
      last_progress = cycle;
    if (dec_tvalid === 1'b1) begin
      take_dec({dec_tlast, dec_tuser, dec_tdata});
      last_progress = cycle;
    end
    if (rec_tvalid === 1'b1) begin
      take_rec({rec_tlast, rec_tdata});
      last_progress = cycle;
    end
  endfunction

  // MAIN LOOP
  always @(negedge clk_core) begin
    cycle++;
    step_pix();
    step_ref();
    observe_ports();
    if (cycle_limit > 0 && cycle > cycle_limit)
      fail($sformatf("time-out after %0d cycles: %0d frame records, block record %0d of frame %0d", cycle_limit,
                     frames_done, rec_block, rec_frame));
    if (pix_run && cycle - last_progress > IDLE_WATCHDOG)
      fail($sformatf("no transfer on any port for %0d cycles (frame %0d, block record %0d)", IDLE_WATCHDOG,
                     rec_frame, rec_block));
  end

  // CLOCKS
  // clk_ctrl toggles on every rising edge of clk_core, so both rise together.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_ctrl = !clk_ctrl;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // FIGURES
  // A gap is the interval between the block records on either side of a
  // boundary less the shortest interval inside a block row.
  task automatic report();
    longint frame_cycles;
    longint interval;
    longint row_low = -1;
    longint row_high = 0;
    longint row_sum = 0;
    longint row_count = 0;
    longint edge_worst = 0;
    longint edge_sum = 0;
    int     edge_worst_row = 0;
    longint frame_edge;
    longint close;
    int     last = FRAMES - 1;

    frame_cycles = frame_record_cycle[last] - first_beat_cycle[last];
    for (int i = 1; i < blocks_per_frame; i++) begin
      interval = block_cycle[last][i] - block_cycle[last][i - 1];
      if (i % blocks_wide != 0) begin
        row_low = (row_low < 0 || interval < row_low) ? interval : row_low;
        row_high = (interval > row_high) ? interval : row_high;
        row_sum += interval;
        row_count++;
      end else begin
        edge_sum += interval;
        if (interval > edge_worst) begin
          edge_worst = interval;
          edge_worst_row = i / blocks_wide;
        end
      end
    end
    if (row_count == 0)
      fail("no two blocks in one row to measure");
    frame_edge = block_cycle[last][0] - block_cycle[last - 1][blocks_per_frame - 1];
    close = frame_record_cycle[last] - block_cycle[last][blocks_per_frame - 1];

    $display("geometry %0dx%0d, %0d blocks a frame in %0d rows of %0d", width, height, blocks_per_frame, block_rows,
             blocks_wide);
    for (int f = 0; f < FRAMES; f++)
      $display("frame %0d: first pixel beat at cycle %0d, last at %0d, first block record at %0d, last at %0d, frame record at %0d",
               f, first_beat_cycle[f], last_beat_cycle[f], block_cycle[f][0], block_cycle[f][blocks_per_frame - 1],
               frame_record_cycle[f]);
    $display("frame %0d: %0d reference beats taken, frame records %0d cycles apart (%0.2f a block)", last, ref_taken,
             frame_record_cycle[last] - frame_record_cycle[last - 1],
             real'(frame_record_cycle[last] - frame_record_cycle[last - 1]) / blocks_per_frame);
    $display("inside a row: block records %0d to %0d cycles apart, mean %0.2f", row_low, row_high,
             real'(row_sum) / row_count);
    if (block_rows > 1)
      $display("row boundaries: worst interval %0d cycles (before row %0d), mean %0.2f", edge_worst, edge_worst_row,
               real'(edge_sum) / (block_rows - 1));
    $display("frame boundary: %0d cycles from the last block record of frame %0d to the first of frame %0d, %0d from the last block record to the frame record",
             frame_edge, last - 1, last, close);
    $display("FIGURE frame_cycles %0d", frame_cycles);
    $display("FIGURE frame_ms %0.4f", real'(frame_cycles) * 1.0e-6);
    $display("FIGURE block_cycles_mean %0.2f", real'(frame_cycles) / blocks_per_frame);
    $display("FIGURE record_block_cycles %0.2f",
             real'(frame_record_cycle[last] - frame_record_cycle[last - 1]) / blocks_per_frame);
    $display("FIGURE row_gap_worst %0d", (block_rows > 1) ? edge_worst - row_low : 0);
    $display("FIGURE frame_gap %0d", frame_edge - row_low);
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] frame_count;
    void'($value$plusargs("wblk=%d", wblk));
    void'($value$plusargs("hrow=%d", hrow));
    void'($value$plusargs("dump=%s", dump_dir));
    if (wblk < 2 || wblk > MAX_WBLK || hrow < 8 || hrow > MAX_HROW)
      fail($sformatf("geometry out of range: wblk %0d hrow %0d", wblk, hrow));
    width = 64 * wblk;
    height = 8 * hrow;
    beats_per_line = width / 8;
    dec_beats_per_frame = wblk * 2 * hrow;
    blocks_wide = 2 * wblk;
    block_rows = (hrow + 3) / 4;
    blocks_per_frame = blocks_wide * block_rows;
    place_layers();
    for (int f = 0; f < FRAMES; f++) begin
      first_beat_cycle[f] = -1;
      last_beat_cycle[f] = -1;
      frame_record_cycle[f] = -1;
      block_cycle[f] = new[blocks_per_frame];
    end

    // Two frames at about 550 cycles a block, with room for the first
    // frame's input and the pipeline's fill.
    cycle_limit = longint'(FRAMES) * blocks_per_frame * 800 + 200000;
    void'($value$plusargs("cycle_limit=%d", cycle_limit));

    if (dump_dir != "") begin
      pix_fd = $fopen({dump_dir, "/pix.hex"}, "w");
      dec_fd = $fopen({dump_dir, "/dec.hex"}, "w");
      rec_fd = $fopen({dump_dir, "/rec.hex"}, "w");
      cfg_fd = $fopen({dump_dir, "/cfg.hex"}, "w");
      if (pix_fd == 0 || dec_fd == 0 || rec_fd == 0 || cfg_fd == 0)
        fail($sformatf("cannot write the port records in %s", dump_dir));
    end
    $display("frame bench: %0d frames of %0dx%0d, limit %0d cycles", FRAMES, width, height, cycle_limit);

    // Resets
    repeat (8)
      @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_ctrl_n = 1'b1;
    repeat (8)
      @(negedge clk_core);

    // Configuration and commit
    axi_write(REG_GEOMETRY, {8'd0, 8'(hrow), 10'd0, 6'(wblk)});
    axi_write(REG_CHANGE_THR, CHANGE_THR);
    axi_write(REG_STATIC, {9'd0, 7'(STATIC_FRAMES), 2'd0, 14'(STATIC_THR)});
    axi_write(REG_SCENE_THR, SCENE_THR);
    axi_write(REG_VAR_THR01, VAR_THR01);
    axi_write(REG_VAR_THR2, VAR_THR2);
    for (int i = 0; i < 4; i++)
      axi_write(REG_QTABLE0 + 12'(4 * i), QTABLE[i]);
    axi_write(REG_CTRL, 32'h3);

    // Both frames, back to back
    last_progress = cycle;
    pix_run = 1'b1;
    while (frames_done < FRAMES)
      @(negedge clk_core);
    repeat (TAIL_CYCLES)
      @(negedge clk_core);
    if (dec_frame != FRAMES || dec_index != 0)
      fail($sformatf("dec_ holds %0d frames and %0d beats, expected %0d frames", dec_frame, dec_index, FRAMES));
    axi_read(REG_FRAME_COUNT, frame_count);
    if (frame_count !== 32'(FRAMES))
      fail($sformatf("FRAME_COUNT reads %0d after %0d frame records", frame_count, FRAMES));

    if (dump_dir != "") begin
      $fclose(pix_fd);
      $fclose(dec_fd);
      $fclose(rec_fd);
      $fclose(cfg_fd);
    end
    report();
    $display("frame bench: %0d records, %0d dec_ beats, %0d reference beats in %0d cycles", FRAMES * (blocks_per_frame + 1),
             FRAMES * dec_beats_per_frame, ref_taken, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
