module pau_tb;
  import pau_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] REG_CTRL        = 12'h000;
  localparam logic [11:0] REG_STATUS      = 12'h004;
  localparam logic [11:0] REG_GEOMETRY    = 12'h008;
  localparam logic [11:0] REG_CHANGE_THR  = 12'h00C;
  localparam logic [11:0] REG_STATIC      = 12'h010;
  localparam logic [11:0] REG_SCENE_THR   = 12'h014;
  localparam logic [11:0] REG_VAR_THR01   = 12'h018;
  localparam logic [11:0] REG_VAR_THR2    = 12'h01C;
  localparam logic [11:0] REG_QTABLE0     = 12'h020;
  localparam logic [11:0] REG_IRQ_STATUS  = 12'h030;
  localparam logic [11:0] REG_IRQ_ENABLE  = 12'h034;
  localparam logic [11:0] REG_FRAME_COUNT = 12'h038;
  localparam logic [11:0] REG_SCENE_COUNT = 12'h03C;

  localparam int RESET_CYCLES = 8;      // minimum assertion, in cycles of the domain's own clock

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

  // RUN SETTINGS
  string        test_name = "workload";
  string        case_root = "tests/cases";
  int unsigned  seed = 1;
  longint       cycle = 0;
  longint       ctrl_edges = 0;
  longint       cycle_limit = 2000000;
  longint       last_progress = 0;
  bit           failed = 1'b0;
  bit           debug = 1'b0;
  event         tick;

  // CASE DATA
  logic [65:0]  pix_q[$];               // {tlast, tuser, tdata}
  logic [137:0] dec_exp[$];             // {tlast, tuser[8:0], tdata}
  logic [64:0]  rec_exp[$];             // {tlast, tdata}
  logic [51:0]  cfg_q[$];               // {frame, addr, data}
  logic [31:0]  ctl_word[4];
  int           sof_index[$];           // pix_q index of each start of frame
  string        case_loaded = "";

  // STREAM PACING
  int           pix_gap_pct = 0;
  int           ref_gap_pct = 0;
  int           dec_ready_pct = 100;
  int           rec_ready_pct = 100;
  int           axi_ready_pct = 100;
  bit           rec_hold_low = 1'b0;
  bit           rec_bursts = 1'b0;      // random long holds of rec_tready
  int           rec_burst_left = 0;

  // PIXEL DRIVER
  bit           pix_run = 1'b0;
  int           pix_idx = 0;
  int           pix_sofs = 0;           // starts of frame presented in this case
  int           pix_cfg_frame = -1;     // last frame whose writes are in
  bit           pix_cfg_pushed = 1'b0;
  int           pix_cfg_ticket = 0;     // writes that must finish before the start of frame
  bit           pix_sof_hold = 1'b0;
  int           pix_stop_frame = -1;
  int           pix_stop_beat = -1;
  bit           pix_stopped = 1'b0;
  bit           pix_will = 1'b0;
  longint       pix_taken_total = 0;

  // COMMIT ALIGNMENT
  int           align_mode = 0;         // 1: start of frame at the commit edge, 2: one core cycle later
  longint       align_target = -1;
  longint       align_commit_edge = -1;
  bit           align_presented = 1'b0;

  // MEMORY AGENT
  logic [137:0] ref_beats[$];
  int           ref_len_q[$];
  int           ref_front_taken = 0;
  bit           ref_will = 1'b0;
  longint       ref_taken_total = 0;
  logic [137:0] cap_beats[$];
  bit           cap_active = 1'b0;
  int           cap_need = 0;
  logic [7:0]   cap_tag = '0;
  int           ref_hold_frame = -1;    // case frame whose start releases the held references
  longint       ref_hold_until = -1;

  // FRAME TAGS
  logic [7:0]   tag_count = '0;         // mirror of the block's tag counter
  bit           tag_kept = 1'b0;        // +tag_kept: no reset clears the block's counter
  logic [7:0]   tag_shift = '0;         // block's tag minus the mirror's
  bit           tag_shift_known = 1'b1;
  int           tag_wblk[256];
  int           tag_hrow[256];
  int           case_index_of_tag[256];
  logic [7:0]   case_tag[256];
  int           case_sofs = 0;
  bit           case_active = 1'b0;
  bit           case_has_ref[256];      // from the no-reference bit of each expected frame record
  bit           case_ref_requested = 1'b0;

  // OUTPUT CHECKERS
  bit           dec_check_on = 1'b0;
  bit           rec_check_on = 1'b0;
  int           dec_idx = 0;
  int           rec_idx = 0;
  bit           dec_stalled = 1'b0;
  logic [137:0] dec_stalled_beat = '0;
  bit           rec_stalled = 1'b0;
  logic [64:0]  rec_stalled_beat = '0;
  int           frame_records = 0;      // since the last core reset
  logic [11:0]  last_scene_count = '0;
  logic [3:0]   irq_expect = '0;
  longint       frame_record_cycle[$];
  int           block_records_in_frame = 0;
  int           frame_block_count[$];
  int           records_seen = 0;

  // BLOCK RATE
  // A block takes exactly 17 dy rows of ceil(65 / LANES) passes of eight
  // cycles when neither credits nor reference lines hold it, and the ring
  // takes the next row's lines while a row is searched. In a run where no
  // input waits, block records of one frame therefore leave exactly that far
  // apart.
  localparam int BLOCK_CYCLES = 17 * ((65 + LANES - 1) / LANES) * 8;
  bit           rate_check_on = 1'b0;
  longint       last_block_cycle = -1;

  // AXI4-LITE MASTER
  logic [47:0]  wr_q[$];                // {strobe, addr, data}
  logic [11:0]  rd_q[$];
  int           wr_pushed = 0;
  int           wr_finished = 0;
  int           rd_pushed = 0;
  int           rd_finished = 0;
  int           wr_state = 0;           // 0 idle, 1 address and data offered, 2 waiting for the response
  int           rd_state = 0;
  bit           aw_will = 1'b0;
  bit           w_will = 1'b0;
  bit           ar_will = 1'b0;
  bit           aw_seen = 1'b0;
  bit           w_seen = 1'b0;
  logic [11:0]  wr_addr = '0;
  logic [31:0]  wr_data = '0;
  logic [3:0]   wr_strobe = 4'hF;
  longint       wr_handshake_edge = -1;
  longint       b_rise_edge = -1;
  bit           b_was_valid = 1'b0;
  bit           r_was_valid = 1'b0;
  longint       r_rise_edge = -1;
  int           b_latency = -1;
  bit           b_latency_varies = 1'b0;
  logic [31:0]  rd_last = '0;

  // REGISTER MIRROR
  int           working_wblk = 40;
  int           working_hrow = 180;
  int           committed_wblk = 40;
  int           committed_hrow = 180;
  bit           committed_valid = 1'b0;

  // RESET GENERATION
  bit           core_reset_request = 1'b0;
  bit           ctrl_reset_request = 1'b0;
  int           core_low_edges = 0;
  int           core_high_edges = 1000;
  int           ctrl_low_edges = 0;
  int           ctrl_high_edges = 1000;
  bit           fresh_on_core_release = 1'b0;
  int           core_resets_done = 0;
  int           ctrl_resets_done = 0;

  // RANDOM NUMBERS
  logic [31:0]  rng = 32'h1;

  function automatic logic [31:0] rand32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    if (percent >= 100)
      return 1'b1;
    if (percent <= 0)
      return 1'b0;
    return (rand32() % 100) < percent;
  endfunction

  // FAILURE
  function automatic void fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("cycle %0d: %s", cycle, message);
      $display("BENCH FAIL: %s", message);
      $finish;
    end
  endfunction

  // CASE FILES
  function automatic bit all_f(string line);
    if (line.len() == 0)
      return 1'b0;
    for (int i = 0; i < line.len(); i++)
      if (line[i] != "F" && line[i] != "f")
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string strip(string line);
    int last = line.len() - 1;
    int first = 0;
    while (last >= 0 && (line[last] == "\n" || line[last] == "\r" || line[last] == " " || line[last] == "\t"))
      last--;
    while (first <= last && (line[first] == " " || line[first] == "\t"))
      first++;
    if (last < first)
      return "";
    return line.substr(first, last);
  endfunction

  // Reads one value a line, skipping comments, up to the end marker of the given width.
  function automatic void read_hex(string path, int marker_digits, int max_values, ref logic [139:0] values[$]);
    int    fd;
    int    count;
    string line;
    logic [139:0] value;
    values.delete();
    fd = $fopen(path, "r");
    if (fd == 0)
      fail($sformatf("cannot open %s", path));
    while (!$feof(fd) && values.size() < max_values) begin
      line = "";
      count = $fgets(line, fd);
      if (count <= 0)
        break;
      line = strip(line);
      if (line.len() == 0 || (line.len() >= 2 && line.substr(0, 1) == "//"))
        continue;
      if (marker_digits > 0 && line.len() == marker_digits && all_f(line))
        break;
      value = '0;
      if ($sscanf(line, "%h", value) != 1)
        fail($sformatf("bad line in %s: %s", path, line));
      values.push_back(value);
    end
    $fclose(fd);
  endfunction

  task automatic load_case(string name);
    logic [139:0] values[$];
    int frame;
    string dir = {case_root, "/", name};

    read_hex({dir, "/pix.hex"}, 17, 1 << 30, values);
    pix_q.delete();
    sof_index.delete();
    foreach (values[i]) begin
      pix_q.push_back(values[i][65:0]);
      if (values[i][64])
        sof_index.push_back(i);
    end

    read_hex({dir, "/dec.hex"}, 35, 1 << 30, values);
    dec_exp.delete();
    foreach (values[i])
      dec_exp.push_back(values[i][137:0]);

    read_hex({dir, "/rec.hex"}, 17, 1 << 30, values);
    rec_exp.delete();
    frame = 0;
    foreach (values[i]) begin
      rec_exp.push_back(values[i][64:0]);
      if (values[i][64]) begin
        case_has_ref[frame] = !values[i][52];
        frame++;
      end
    end

    read_hex({dir, "/cfg.hex"}, 13, 1 << 30, values);
    cfg_q.delete();
    foreach (values[i])
      cfg_q.push_back(values[i][51:0]);

    // FFFFFFFF is a legal control word, so exactly four are read.
    read_hex({dir, "/ctl.hex"}, 0, 4, values);
    if (values.size() != 4)
      fail($sformatf("%s/ctl.hex holds %0d words", dir, values.size()));
    foreach (ctl_word[i])
      ctl_word[i] = values[i][31:0];

    if (sof_index.size() != int'(ctl_word[0]))
      fail($sformatf("case %s: %0d starts of frame in pix.hex, ctl.hex says %0d", name, sof_index.size(), ctl_word[0]));
    case_loaded = name;
    $display("case %s: %0d pixel beats, %0d frames, %0d decimated beats, %0d records, %0d writes",
             name, pix_q.size(), sof_index.size(), dec_exp.size(), rec_exp.size(), cfg_q.size());
  endtask

  // REGISTER MIRROR
  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic void mirror_write(logic [11:0] addr, logic [31:0] data);
    if (addr == REG_GEOMETRY) begin
      working_wblk = clamp(int'(data[5:0]), 2, MAX_WBLK);
      working_hrow = clamp(int'(data[23:16]), 8, MAX_HROW);
    end
    if (addr == REG_CTRL && data[1]) begin
      committed_wblk = working_wblk;
      committed_hrow = working_hrow;
      committed_valid = 1'b1;
    end
  endfunction

  function automatic void mirror_defaults();
    working_wblk = 40;
    working_hrow = 180;
    committed_wblk = 40;
    committed_hrow = 180;
    committed_valid = 1'b0;
  endfunction

  // RESET EVENTS
  function automatic void on_core_assert();
    cap_active = 1'b0;
    cap_beats.delete();
    dec_check_on = 1'b0;
    rec_check_on = 1'b0;
    dec_stalled = 1'b0;
    rec_stalled = 1'b0;
    case_active = 1'b0;
    last_block_cycle = -1;
    if (fresh_on_core_release)
      pix_run = 1'b0;
  endfunction

  // The fresh case starts here, so its first beat is offered in the first cycle after the reset.
  function automatic void on_core_release();
    core_resets_done++;
    if (fresh_on_core_release) begin
      fresh_on_core_release = 1'b0;
      arm_case(1'b1);
      pix_tvalid = 1'b0;
      pix_will = 1'b0;
    end
  endfunction

  function automatic void on_ctrl_assert();
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_arvalid = 1'b0;
    aw_will = 1'b0;
    w_will = 1'b0;
    ar_will = 1'b0;
    if (wr_state != 0) begin
      wr_state = 0;
      wr_finished++;
    end
    if (rd_state != 0) begin
      rd_state = 0;
      rd_finished++;
    end
    b_was_valid = 1'b0;
    mirror_defaults();
    if (!tag_kept)
      tag_count = '0;
    irq_expect = '0;
  endfunction

  function automatic void on_ctrl_release();
    ctrl_resets_done++;
  endfunction

  function automatic void step_resets();
    if (!rst_core_n)
      core_low_edges++;
    else if (core_high_edges < 1000)
      core_high_edges++;
    if (clk_ctrl && !rst_ctrl_n)
      ctrl_low_edges++;
    else if (clk_ctrl && ctrl_high_edges < 1000)
      ctrl_high_edges++;

    if (core_reset_request && rst_core_n) begin
      core_reset_request = 1'b0;
      rst_core_n = 1'b0;
      core_low_edges = 0;
      on_core_assert();
    end else if (!rst_core_n && core_low_edges >= RESET_CYCLES) begin
      rst_core_n = 1'b1;
      core_high_edges = 0;
      on_core_release();
    end

    if (ctrl_reset_request && rst_ctrl_n) begin
      ctrl_reset_request = 1'b0;
      rst_ctrl_n = 1'b0;
      ctrl_low_edges = 0;
      on_ctrl_assert();
    end else if (!rst_ctrl_n && ctrl_low_edges >= RESET_CYCLES) begin
      rst_ctrl_n = 1'b1;
      ctrl_high_edges = 0;
      on_ctrl_release();
    end
  endfunction

  // QUIET PORTS IN RESET
  // The synchronized reset follows the pin by two or three edges and the
  // port registers by one more, so the window opens at the fourth edge with
  // the pin low and closes two edges after it rises.
  function automatic void check_quiet();
    bit core_quiet = (!rst_core_n && core_low_edges >= 4) || (rst_core_n && core_high_edges <= 2);
    bit ctrl_quiet = (!rst_ctrl_n && ctrl_low_edges >= 4) || (rst_ctrl_n && ctrl_high_edges <= 2);
    if (core_quiet) begin
      if (pix_tready !== 1'b0 || ref_tready !== 1'b0 || dec_tvalid !== 1'b0 || rec_tvalid !== 1'b0)
        fail($sformatf("core port active in reset: pix_tready %b ref_tready %b dec_tvalid %b rec_tvalid %b",
                       pix_tready, ref_tready, dec_tvalid, rec_tvalid));
      frame_records = 0;
      last_scene_count = '0;
    end
    if (ctrl_quiet) begin
      if (cfg_awready !== 1'b0 || cfg_wready !== 1'b0 || cfg_arready !== 1'b0 || cfg_bvalid !== 1'b0 ||
          cfg_rvalid !== 1'b0 || cfg_irq !== 1'b0)
        fail($sformatf("control port active in reset: awready %b wready %b arready %b bvalid %b rvalid %b irq %b",
                       cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid, cfg_irq));
    end
  endfunction

  // READY PACING
  function automatic void step_readies();
    dec_tready = chance(dec_ready_pct);
    if (rec_bursts && rec_burst_left == 0 && rand32() % 3000 == 0)
      rec_burst_left = rand_range(2000, 8000);
    if (rec_burst_left > 0)
      rec_burst_left--;
    rec_tready = (rec_hold_low || rec_burst_left > 0) ? 1'b0 : chance(rec_ready_pct);
  endfunction

  // AXI4-LITE MASTER
  // Runs at the core falling edge before each control edge. The master
  // shares the control reset, so it idles while that reset is low.
  function automatic void step_axi();
    if (aw_will) begin
      cfg_awvalid = 1'b0;
      aw_seen = 1'b1;
    end
    if (w_will) begin
      cfg_wvalid = 1'b0;
      w_seen = 1'b1;
    end
    if (ar_will) begin
      cfg_arvalid = 1'b0;
      rd_state = 2;
    end
    aw_will = 1'b0;
    w_will = 1'b0;
    ar_will = 1'b0;
    if (!rst_ctrl_n)
      return;

    if (wr_state == 1 && aw_seen && w_seen)
      wr_state = 2;
    if (wr_state == 0 && wr_q.size() > 0) begin
      {wr_strobe, wr_addr, wr_data} = wr_q.pop_front();
      cfg_awaddr = wr_addr;
      cfg_wdata = wr_data;
      cfg_wstrb = wr_strobe;
      cfg_awvalid = 1'b1;
      cfg_wvalid = 1'b1;
      aw_seen = 1'b0;
      w_seen = 1'b0;
      wr_state = 1;
    end
    if (rd_state == 0 && rd_q.size() > 0) begin
      cfg_araddr = rd_q.pop_front();
      cfg_arvalid = 1'b1;
      rd_state = 1;
    end
    cfg_bready = chance(axi_ready_pct);
    cfg_rready = chance(axi_ready_pct);
  endfunction

  function automatic void observe_axi();
    if (!rst_ctrl_n)
      return;
    aw_will = cfg_awvalid && cfg_awready;
    w_will = cfg_wvalid && cfg_wready;
    ar_will = cfg_arvalid && cfg_arready;
    if (wr_state == 1 && (aw_will || w_will) && (aw_will || aw_seen) && (w_will || w_seen))
      wr_handshake_edge = ctrl_edges + 1;

    if (cfg_bvalid && cfg_bready) begin
      if (wr_state != 2)
        fail("write response without a write in progress");
      if (cfg_bresp !== 2'b00)
        fail($sformatf("write response %b", cfg_bresp));
      if (b_latency >= 0 && b_latency != int'(b_rise_edge - wr_handshake_edge))
        b_latency_varies = 1'b1;
      b_latency = int'(b_rise_edge - wr_handshake_edge);
      if (align_commit_edge >= 0 && wr_addr == REG_CTRL) begin
        if (b_rise_edge != align_target)
          fail($sformatf("commit took effect at control edge %0d, the start of frame was placed for edge %0d",
                         b_rise_edge, align_target));
        align_commit_edge = -1;
      end
      wr_state = 0;
      wr_finished++;
      last_progress = cycle;
    end
    if (cfg_rvalid && cfg_rready) begin
      if (rd_state != 2)
        fail("read data without a read in progress");
      if (cfg_rresp !== 2'b00)
        fail($sformatf("read response %b", cfg_rresp));
      rd_last = cfg_rdata;
      rd_state = 0;
      rd_finished++;
      last_progress = cycle;
    end
  endfunction

  // A write takes effect at the control edge at which its bvalid rises, so
  // the mirror follows from the first core cycle after that edge.
  function automatic void observe_write_effect();
    if (rst_ctrl_n && cfg_bvalid === 1'b1 && !b_was_valid) begin
      b_rise_edge = ctrl_edges;
      mirror_write(wr_addr, wr_data);
    end
    b_was_valid = rst_ctrl_n && cfg_bvalid === 1'b1;
    if (rst_ctrl_n && cfg_rvalid === 1'b1 && !r_was_valid)
      r_rise_edge = ctrl_edges;
    r_was_valid = rst_ctrl_n && cfg_rvalid === 1'b1;
  endfunction

  task automatic axi_write(logic [11:0] addr, logic [31:0] data);
    int ticket = wr_pushed;
    wr_q.push_back({4'hF, addr, data});
    wr_pushed++;
    while (wr_finished <= ticket)
      @(tick);
  endtask

  task automatic axi_write_strobe(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe);
    int ticket = wr_pushed;
    wr_q.push_back({strobe, addr, data});
    wr_pushed++;
    while (wr_finished <= ticket)
      @(tick);
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data);
    int ticket = rd_pushed;
    rd_q.push_back(addr);
    rd_pushed++;
    while (rd_finished <= ticket)
      @(tick);
    data = rd_last;
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    axi_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, addr, data, expected));
  endtask

  // Pushes the writes of one case frame. Frame 0 always ends with a commit.
  function automatic void push_frame_writes(int frame);
    bit any = 1'b0;
    foreach (cfg_q[i])
      if (int'(cfg_q[i][51:44]) == frame) begin
        wr_q.push_back({4'hF, cfg_q[i][43:0]});
        wr_pushed++;
        any = 1'b1;
      end
    if (any || frame == 0) begin
      wr_q.push_back({4'hF, REG_CTRL, 32'h3});
      wr_pushed++;
    end
  endfunction

  // PIXEL DRIVER
  function automatic void arm_case(bit skip_frame0_writes);
    pix_run = 1'b1;
    pix_idx = 0;
    pix_sofs = 0;
    pix_cfg_frame = skip_frame0_writes ? 0 : -1;
    pix_cfg_pushed = 1'b0;
    case_sofs = 0;
    case_active = 1'b1;
    case_ref_requested = 1'b0;
    dec_idx = 0;
    rec_idx = 0;
    dec_check_on = 1'b1;
    rec_check_on = 1'b1;
    block_records_in_frame = 0;
    last_block_cycle = -1;
  endfunction

  function automatic void step_pix();
    logic [65:0] beat;
    logic [31:0] noise;
    int frame;
    if (pix_will) begin
      pix_idx++;
      pix_tvalid = 1'b0;
      pix_will = 1'b0;
    end
    if (pix_tvalid)
      return;
    noise = rand32();
    pix_tlast = noise[0];
    pix_tuser = noise[1];
    pix_tdata = {rand32(), rand32()};
    if (!pix_run || pix_idx >= pix_q.size())
      return;
    if (pix_idx == pix_stop_beat) begin
      pix_stopped = 1'b1;
      return;
    end
    beat = pix_q[pix_idx];

    if (beat[64]) begin
      frame = pix_sofs;
      if (pix_sof_hold)
        return;
      if (pix_cfg_frame < frame) begin
        if (!pix_cfg_pushed) begin
          push_frame_writes(frame);
          pix_cfg_ticket = wr_pushed;
          pix_cfg_pushed = 1'b1;
        end
        if (wr_finished < pix_cfg_ticket)
          return;
        pix_cfg_frame = frame;
        pix_cfg_pushed = 1'b0;
      end
      if (pix_stop_frame == frame) begin
        pix_stopped = 1'b1;
        return;
      end
      if (align_mode != 0 && !place_aligned_sof())
        return;
    end else if (pix_gap_pct > 0 && chance(pix_gap_pct)) begin
      return;
    end

    {pix_tlast, pix_tuser, pix_tdata} = beat;
    pix_tvalid = 1'b1;
    if (beat[64])
      pix_sofs++;
  endfunction

  // A commit takes effect at the control edge at which its bvalid rises, a
  // fixed number of control edges after the address and data handshake. The
  // bench measures that number on earlier writes and places the start of
  // frame on the commit edge itself (mode 1) or on the core edge after it
  // (mode 2).
  function automatic bit place_aligned_sof();
    if (align_target < 0) begin
      if (!clk_ctrl && cfg_awvalid && cfg_awready && cfg_wvalid && cfg_wready && cfg_awaddr == REG_CTRL) begin
        if (b_latency < 0)
          fail("no write latency measured before the aligned commit");
        align_commit_edge = ctrl_edges + 1;
        align_target = align_commit_edge + b_latency;
      end else begin
        return 1'b0;
      end
    end
    if (align_mode == 1 && !(!clk_ctrl && ctrl_edges + 1 == align_target))
      return 1'b0;
    if (align_mode == 2 && !(clk_ctrl && ctrl_edges == align_target))
      return 1'b0;
    if (pix_tready !== 1'b1)
      fail("pix_tready low at the aligned start of frame");
    align_mode = 0;
    align_presented = 1'b1;
    return 1'b1;
  endfunction

  // MEMORY AGENT
  function automatic void step_ref();
    logic [31:0] noise;
    if (ref_will) begin
      void'(ref_beats.pop_front());
      ref_tvalid = 1'b0;
      ref_will = 1'b0;
      ref_front_taken++;
      if (ref_len_q.size() > 0 && ref_front_taken >= ref_len_q[0]) begin
        void'(ref_len_q.pop_front());
        ref_front_taken = 0;
      end
    end
    if (ref_tvalid)
      return;
    noise = rand32();
    ref_tlast = noise[9];
    ref_tuser = noise[8:0];
    ref_tdata = {rand32(), rand32(), rand32(), rand32()};
    if (ref_beats.size() == 0)
      return;
    if (ref_hold_frame >= 0) begin
      if (case_sofs > ref_hold_frame && ref_hold_until < 0)
        ref_hold_until = cycle + 200;
      if (ref_hold_until < 0 || cycle < ref_hold_until)
        return;
    end
    if (ref_gap_pct > 0 && chance(ref_gap_pct))
      return;
    {ref_tlast, ref_tuser, ref_tdata} = ref_beats[0];
    ref_tvalid = 1'b1;
  endfunction

  // A frame is kept once all its quarter lines are out, and the broken
  // reference of the case loses the last beat of one line.
  function automatic void capture_dec(logic [137:0] beat);
    int wblk;
    int frame;
    int line;
    int drop;
    if (beat[128]) begin
      cap_beats.delete();
      cap_active = 1'b1;
      learn_tag(beat[136:129], 8'd0);
      cap_tag = beat[136:129] - tag_shift;
      cap_need = tag_wblk[cap_tag] * 2 * tag_hrow[cap_tag];
    end
    if (!cap_active)
      return;
    cap_beats.push_back(beat);
    if (cap_beats.size() < cap_need)
      return;
    cap_active = 1'b0;
    frame = case_index_of_tag[cap_tag];
    drop = -1;
    if (ctl_word[1] != 32'hFFFF_FFFF && frame >= 0 && frame + 1 == int'(ctl_word[1])) begin
      wblk = tag_wblk[cap_tag];
      line = int'(ctl_word[2]);
      drop = line * wblk + wblk - 1;
      cap_beats[drop - 1][137] = 1'b1;
    end
    foreach (cap_beats[i])
      if (i != drop)
        ref_beats.push_back(cap_beats[i]);
    ref_len_q.push_back(drop >= 0 ? cap_beats.size() - 1 : cap_beats.size());
    if (debug)
      $display("cycle %0d: agent keeps frame with tag %0d, %0d beats, %0d frames queued", cycle, cap_tag,
               ref_len_q[ref_len_q.size() - 1], ref_len_q.size());
    cap_beats.delete();
  endfunction

  // OUTPUT CHECKERS
  // With +tag_kept the block's first tag after power-up is unknown. The mirror then takes
  // the offset from the first tag that the block shows, on dec_ or in a frame record, for
  // the case frame that it belongs to, or else for the first start after power-up.
  function automatic void learn_tag(logic [7:0] block_tag, logic [7:0] mirror_tag);
    if (tag_shift_known)
      return;
    tag_shift = block_tag - mirror_tag;
    tag_shift_known = 1'b1;
    $display("cycle %0d: the block's tags run %0d ahead of the mirror", cycle, tag_shift);
  endfunction

  function automatic int case_frame_of(logic [7:0] expected_tag);
    return int'((expected_tag - ctl_word[3][7:0]) & 8'hFF);
  endfunction

  function automatic logic [7:0] map_tag(logic [7:0] expected_tag, string where);
    int frame = case_frame_of(expected_tag);
    if (frame >= case_sofs)
      fail($sformatf("%s of case frame %0d before that frame started", where, frame));
    return case_tag[frame] + tag_shift;
  endfunction

  function automatic void take_dec(logic [137:0] beat);
    logic [137:0] expected;
    last_progress = cycle;
    if (dec_check_on && beat[128] && dec_idx < dec_exp.size() && case_frame_of(dec_exp[dec_idx][136:129]) < case_sofs)
      learn_tag(beat[136:129], case_tag[case_frame_of(dec_exp[dec_idx][136:129])]);
    capture_dec(beat);
    if (!dec_check_on)
      return;
    if (dec_idx >= dec_exp.size())
      fail($sformatf("dec_ beat %0d beyond the %0d expected: %h", dec_idx, dec_exp.size(), beat));
    expected = dec_exp[dec_idx];
    expected[136:129] = map_tag(expected[136:129], "dec_ beat");
    if (beat !== expected)
      fail($sformatf("dec_ beat %0d of case %s: got %h, expected %h", dec_idx, case_loaded, beat, expected));
    dec_idx++;
  endfunction

  function automatic void take_rec(logic [64:0] record);
    logic [64:0] expected;
    last_progress = cycle;
    records_seen++;
    if (record[64]) begin
      frame_records++;
      last_scene_count = record[49:38];
      irq_expect = irq_expect | {record[51], record[53], record[50], 1'b1};
      frame_record_cycle.push_back(cycle);
      frame_block_count.push_back(block_records_in_frame);
      block_records_in_frame = 0;
      last_block_cycle = -1;
    end else begin
      block_records_in_frame++;
      if (rate_check_on && last_block_cycle >= 0 && cycle - last_block_cycle != BLOCK_CYCLES)
        fail($sformatf("block record %0d of its frame came %0d cycles after the one before it, a block takes %0d",
                       block_records_in_frame - 1, cycle - last_block_cycle, BLOCK_CYCLES));
      last_block_cycle = cycle;
    end
    if (!rec_check_on)
      return;
    if (rec_idx >= rec_exp.size())
      fail($sformatf("record %0d beyond the %0d expected: %h", rec_idx, rec_exp.size(), record));
    expected = rec_exp[rec_idx];
    if (expected[64] && case_frame_of(expected[61:54]) < case_sofs)
      learn_tag(record[61:54], case_tag[case_frame_of(expected[61:54])]);
    if (expected[64])
      expected[61:54] = map_tag(expected[61:54], "frame record");
    if (record !== expected)
      fail($sformatf("record %0d of case %s: got %h, expected %h", rec_idx, case_loaded, record, expected));
    rec_idx++;
  endfunction

  function automatic void note_sof();
    tag_wblk[tag_count] = committed_wblk;
    tag_hrow[tag_count] = committed_hrow;
    if (case_active) begin
      if (case_has_ref[case_sofs])
        case_ref_requested = 1'b1;
      case_tag[case_sofs] = tag_count;
      case_index_of_tag[tag_count] = case_sofs;
      case_sofs++;
    end else begin
      case_index_of_tag[tag_count] = -1;
    end
    if (debug)
      $display("cycle %0d: start of frame with tag %0d, case frame %0d, geometry %0d x %0d", cycle, tag_count,
               case_active ? case_sofs - 1 : -1, tag_wblk[tag_count], tag_hrow[tag_count]);
    tag_count = tag_count + 8'd1;
  endfunction

  // Every decision uses values that hold until the next rising edge.
  function automatic void observe_streams();
    bit out_of_reset = rst_core_n && core_high_edges > 2;
    pix_will = pix_tvalid && pix_tready;
    if (pix_will) begin
      pix_taken_total++;
      last_progress = cycle;
      if (pix_tuser)
        note_sof();
    end
    ref_will = ref_tvalid && ref_tready;
    if (ref_will && case_active && !case_ref_requested)
      fail("ref_ beat taken before any frame of the case asked for a reference");
    if (ref_will) begin
      ref_taken_total++;
      last_progress = cycle;
    end

    if (dec_stalled && out_of_reset && (dec_tvalid !== 1'b1 || {dec_tlast, dec_tuser, dec_tdata} !== dec_stalled_beat))
      fail("dec_ beat changed or withdrawn before it was taken");
    if (rec_stalled && out_of_reset && (rec_tvalid !== 1'b1 || {rec_tlast, rec_tdata} !== rec_stalled_beat))
      fail("record changed or withdrawn before it was taken");
    dec_stalled = out_of_reset && dec_tvalid && !dec_tready;
    dec_stalled_beat = {dec_tlast, dec_tuser, dec_tdata};
    rec_stalled = out_of_reset && rec_tvalid && !rec_tready;
    rec_stalled_beat = {rec_tlast, rec_tdata};

    // The reset is synchronized on assertion too, so the outputs keep their power-up or
    // last values for a few edges after the pin falls. Nothing is taken until it is out.
    if (dec_tvalid === 1'b1 && dec_tready && out_of_reset)
      take_dec({dec_tlast, dec_tuser, dec_tdata});
    if (rec_tvalid === 1'b1 && rec_tready && out_of_reset)
      take_rec({rec_tlast, rec_tdata});
  endfunction

  // MAIN LOOP
  always @(negedge clk_core) begin
    cycle++;
    if (clk_ctrl)
      ctrl_edges++;
    step_resets();
    check_quiet();
    step_readies();
    if (!clk_ctrl)
      step_axi();
    observe_write_effect();
    step_pix();
    step_ref();
    observe_streams();
    if (!clk_ctrl)
      observe_axi();
    if (cycle > cycle_limit)
      fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
    if (cycle - last_progress > 60000)
      fail($sformatf("watchdog: no transfer on any port for 60000 cycles (pixel beat %0d of %0d, dec_ beat %0d of %0d, record %0d of %0d, writes %0d of %0d, reads %0d of %0d)",
                     pix_idx, pix_q.size(), dec_idx, dec_exp.size(), rec_idx, rec_exp.size(), wr_finished, wr_pushed,
                     rd_finished, rd_pushed));
    if (debug && cycle % 5000 == 0)
      $display("cycle %0d: %0d reference beats queued, front tag %0d, %0d taken of the front frame, ref_tready %b",
               cycle, ref_beats.size(), ref_beats.size() > 0 ? ref_beats[0][136:129] : 8'h0, ref_front_taken, ref_tready);
    -> tick;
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

  // SEQUENCE HELPERS
  task automatic wait_cycles(int count);
    repeat (count)
      @(tick);
  endtask

  task automatic power_up();
    core_reset_request = 1'b0;
    wait_cycles(1);
    while (!rst_core_n || !rst_ctrl_n)
      @(tick);
    wait_cycles(4);
  endtask

  task automatic start_case();
    axi_write(REG_IRQ_STATUS, 32'hF);
    axi_write(REG_IRQ_ENABLE, 32'hF);
    irq_expect = '0;
    arm_case(1'b0);
  endtask

  task automatic wait_case_done();
    while (pix_idx < pix_q.size() || dec_idx < dec_exp.size() || rec_idx < rec_exp.size())
      @(tick);
    pix_run = 1'b0;
    wait_cycles(1500);
  endtask

  // Status and interrupt registers once every output of the case is out.
  task automatic check_idle_registers(string what);
    expect_read(REG_STATUS, 32'(committed_valid), {what, ", STATUS"});
    expect_read(REG_FRAME_COUNT, 32'(frame_records & 16'hFFFF), {what, ", FRAME_COUNT"});
    expect_read(REG_SCENE_COUNT, 32'(last_scene_count), {what, ", SCENE_COUNT"});
    expect_read(REG_IRQ_STATUS, 32'(irq_expect), {what, ", IRQ_STATUS"});
    wait_cycles(4);
    if (cfg_irq !== (irq_expect != 0))
      fail($sformatf("%s: cfg_irq %b with IRQ_STATUS %h and every source enabled", what, cfg_irq, irq_expect));
    axi_write(REG_IRQ_STATUS, 32'hF);
    irq_expect = '0;
    expect_read(REG_IRQ_STATUS, 32'h0, {what, ", IRQ_STATUS after clear"});
    wait_cycles(4);
    if (cfg_irq !== 1'b0)
      fail($sformatf("%s: cfg_irq stays high after the clear", what));
  endtask

  task automatic run_case(string name, string what);
    if (case_loaded != name)
      load_case(name);
    start_case();
    wait_case_done();
    check_idle_registers(what);
  endtask

  // Waits until the pixel driver is at a random beat inside the given frame.
  task automatic wait_inside_frame(int frame, int low_pct, int high_pct);
    int first = sof_index[frame];
    int last = (frame + 1 < sof_index.size()) ? sof_index[frame + 1] - 1 : pix_q.size() - 1;
    int target = first + (last - first) * rand_range(low_pct, high_pct) / 100;
    while (pix_idx < target || case_sofs <= frame)
      @(tick);
  endtask

  // Waits until part of the reference for the given case frame has moved on ref_.
  task automatic wait_inside_reference(int frame);
    int beats = committed_wblk * 2 * committed_hrow;
    int target = rand_range(1, beats - 2);
    while (case_sofs <= frame)
      @(tick);
    while (!(ref_len_q.size() > 0 && ref_beats.size() > 0 && ref_beats[0][136:129] - tag_shift == case_tag[frame - 1] &&
             ref_front_taken >= target))
      @(tick);
  endtask

  task automatic pulse_core_reset();
    core_reset_request = 1'b1;
    while (rst_core_n)
      @(tick);
    while (!rst_core_n)
      @(tick);
  endtask

  task automatic assert_ctrl_reset();
    ctrl_reset_request = 1'b1;
    while (rst_ctrl_n)
      @(tick);
  endtask

  task automatic hold_sof_for_ctrl_reset();
    pix_sof_hold = 1'b1;
    while (pix_tvalid && pix_tuser)
      @(tick);
    wait_cycles(4);
  endtask

  // TESTS
  task automatic test_workload();
    longint span;
    int blocks;
    int frames;
    load_case("workload");
    rate_check_on = 1'b1;
    run_case("workload", "workload");
    frames = frame_record_cycle.size();
    if (frames < 2)
      fail("workload needs two frames to measure the block rate");

    // Cycles per block over the last frame, from the previous frame record to
    // its own. The search starts the frame's first block a few cycles after
    // the previous record leaves, and inputs never wait, so the span is the
    // frame's whole block time at the ports.
    span = frame_record_cycle[frames - 1] - frame_record_cycle[frames - 2];
    blocks = frame_block_count[frames - 1];
    if (blocks == 0)
      fail("workload: last frame has no block records");
    $display("workload: last frame %0d blocks in %0d cycles, %0.2f cycles a block", blocks, span, real'(span) / blocks);
    $display("FIGURE block_cycles %0d", (span + blocks - 1) / blocks);
  endtask

  task automatic test_stalls();
    load_case("small");
    pix_gap_pct = rand_range(20, 60);
    ref_gap_pct = rand_range(20, 60);
    dec_ready_pct = rand_range(30, 80);
    rec_ready_pct = rand_range(20, 80);
    axi_ready_pct = rand_range(40, 90);
    $display("stalls: pix gaps %0d%%, ref gaps %0d%%, dec_tready %0d%%, rec_tready %0d%%",
             pix_gap_pct, ref_gap_pct, dec_ready_pct, rec_ready_pct);
    run_case("small", "stalls");
  endtask

  task automatic test_rec_stall();
    int frame0_blocks = 0;
    int hold_cycles;
    load_case("small");
    foreach (rec_exp[i])
      if (rec_exp[i][64]) begin
        frame0_blocks = i;
        break;
      end
    start_case();

    // Hold rec_tready low from three blocks before the first frame end for
    // long enough that the search would have made REC_DEPTH + 4 more records.
    while (rec_idx < frame0_blocks - 3)
      @(tick);
    rec_hold_low = 1'b1;
    hold_cycles = (REC_DEPTH + 4) * 700;
    $display("rec_stall: rec_tready low for %0d cycles from record %0d", hold_cycles, rec_idx);
    wait_cycles(hold_cycles);
    if (rec_tvalid !== 1'b1)
      fail("rec_tvalid low while records are held back");
    rec_hold_low = 1'b0;
    wait_case_done();
    check_idle_registers("rec_stall");
  endtask

  // Frame 1 of the case starts on the commit edge of a different set and must
  // use the old one; frame 2 starts one core cycle after the commit edge that
  // restores the case's set and must use the restored one. Every frame of the
  // case then matches the expected records.
  task automatic test_commit_sof();
    logic [31:0] qtable[4];
    logic [31:0] scene_thr;
    load_case("small");
    if (sof_index.size() < 3)
      fail("commit_sof needs a case with three frames");
    foreach (cfg_q[i])
      if (cfg_q[i][51:44] != 0)
        fail("commit_sof needs a case whose writes are all in frame 0");
    qtable = '{default: 32'h0};
    scene_thr = 32'h708;
    foreach (cfg_q[i]) begin
      if (cfg_q[i][43:32] >= REG_QTABLE0 && cfg_q[i][43:32] <= REG_QTABLE0 + 12)
        qtable[(cfg_q[i][43:32] - REG_QTABLE0) >> 2] = cfg_q[i][31:0];
      if (cfg_q[i][43:32] == REG_SCENE_THR)
        scene_thr = cfg_q[i][31:0];
    end

    pix_stop_frame = 1;
    start_case();
    while (!pix_stopped)
      @(tick);
    for (int i = 0; i < 4; i++)
      axi_write(REG_QTABLE0 + 12'(4 * i), qtable[i] ^ 32'h8888_8888);
    axi_write(REG_SCENE_THR, scene_thr == 0 ? 32'hFFF : 32'h0);
    wait_for_ready_pix();
    align_target = -1;
    align_presented = 1'b0;
    align_mode = 1;
    wr_q.push_back({4'hF, REG_CTRL, 32'h3});
    wr_pushed++;
    pix_stop_frame = 2;
    pix_stopped = 1'b0;
    while (!align_presented)
      @(tick);
    $display("commit_sof: frame 1 offered on the commit edge %0d", align_target);

    while (!pix_stopped)
      @(tick);
    for (int i = 0; i < 4; i++)
      axi_write(REG_QTABLE0 + 12'(4 * i), qtable[i]);
    axi_write(REG_SCENE_THR, scene_thr);
    wait_for_ready_pix();
    align_target = -1;
    align_presented = 1'b0;
    align_mode = 2;
    wr_q.push_back({4'hF, REG_CTRL, 32'h3});
    wr_pushed++;
    pix_stop_frame = -1;
    pix_stopped = 1'b0;
    while (!align_presented)
      @(tick);
    $display("commit_sof: frame 2 offered one core cycle after the commit edge %0d", align_target);
    if (b_latency_varies)
      fail("write response latency varies, so the commit edge cannot be placed");

    wait_case_done();
    expect_read(REG_FRAME_COUNT, 32'(frame_records & 16'hFFFF), "commit_sof, FRAME_COUNT");
    check_register_file();
    reapply_config(0);
    check_enable_hold();
  endtask

  // REGISTER FILE
  task automatic expect_irq(logic expected, string what);
    wait_cycles(6);
    if (cfg_irq !== expected)
      fail($sformatf("%s: cfg_irq %b, expected %b", what, cfg_irq, expected));
  endtask

  // Field masks, clamping, byte strobes, read-only and unmapped addresses,
  // interrupt enables and write-1-to-clear, and a read meeting a write on
  // one register. Runs while the block is idle with IRQ_STATUS nonzero.
  task automatic check_register_file();
    logic [31:0] data;
    logic [31:0] status;
    logic [11:0] rw_addr[10] = '{REG_CHANGE_THR, REG_STATIC, REG_SCENE_THR, REG_VAR_THR01, REG_VAR_THR2,
                                 REG_QTABLE0, REG_QTABLE0 + 12'd4, REG_QTABLE0 + 12'd8, REG_QTABLE0 + 12'd12,
                                 REG_IRQ_ENABLE};
    logic [31:0] rw_mask[10] = '{32'h0000_3FFF, 32'h007F_3FFF, 32'h0000_0FFF, 32'hFFFF_FFFF, 32'h0000_FFFF,
                                 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_000F};

    // Interrupt enables, one source at a time
    axi_read(REG_IRQ_STATUS, status);
    if (status[0] !== 1'b1)
      fail("register check needs the frame-done interrupt set");
    axi_write(REG_IRQ_ENABLE, 32'h0);
    expect_irq(1'b0, "every interrupt disabled");
    for (int i = 0; i < 4; i++) begin
      axi_write(REG_IRQ_ENABLE, 32'(1 << i));
      expect_irq(status[i], $sformatf("only interrupt %0d enabled", i));
    end

    // Write-1-to-clear honours wstrb[0] and clears only the bits written
    axi_write_strobe(REG_IRQ_STATUS, 32'hF, 4'b1110);
    expect_read(REG_IRQ_STATUS, status, "IRQ_STATUS after a clear without wstrb[0]");
    axi_write(REG_IRQ_STATUS, 32'h0);
    expect_read(REG_IRQ_STATUS, status, "IRQ_STATUS after writing zeros");
    axi_write(REG_IRQ_STATUS, 32'h1);
    expect_read(REG_IRQ_STATUS, status & 32'hE, "IRQ_STATUS after clearing bit 0 alone");
    axi_write(REG_IRQ_ENABLE, 32'hF);
    expect_irq(status[3:1] != 0, "IRQ_STATUS with bit 0 cleared");
    axi_write(REG_IRQ_STATUS, 32'hF);
    expect_irq(1'b0, "IRQ_STATUS cleared");
    irq_expect = '0;

    // Field masks
    for (int i = 0; i < 10; i++) begin
      axi_write(rw_addr[i], 32'hFFFF_FFFF);
      expect_read(rw_addr[i], rw_mask[i], "register written with ones");
      axi_write(rw_addr[i], 32'h5A5A_5A5A);
      expect_read(rw_addr[i], 32'h5A5A_5A5A & rw_mask[i], "register written with a pattern");
    end
    axi_write(REG_CTRL, 32'hFFFF_FFFD);
    expect_read(REG_CTRL, 32'h1, "CTRL with enable set and commit clear");

    // Byte strobes
    axi_write(REG_VAR_THR01, 32'h0);
    axi_write_strobe(REG_VAR_THR01, 32'h1122_3344, 4'b0101);
    expect_read(REG_VAR_THR01, 32'h0022_0044, "VAR_THR01 after a write of bytes 0 and 2");
    axi_write_strobe(REG_VAR_THR01, 32'hAABB_CCDD, 4'b1010);
    expect_read(REG_VAR_THR01, 32'hAA22_CC44, "VAR_THR01 after a write of bytes 1 and 3");

    // Geometry clamping
    axi_write(REG_GEOMETRY, 32'hFFFF_FFFF);
    expect_read(REG_GEOMETRY, 32'h00B4_0028, "GEOMETRY written above its range");
    axi_write(REG_GEOMETRY, 32'h0);
    expect_read(REG_GEOMETRY, 32'h0008_0002, "GEOMETRY written below its range");
    axi_write(REG_GEOMETRY, 32'h0011_0005);
    expect_read(REG_GEOMETRY, 32'h0011_0005, "GEOMETRY written in range");

    // Read-only and unmapped addresses
    axi_read(REG_FRAME_COUNT, data);
    axi_write(REG_FRAME_COUNT, ~data);
    expect_read(REG_FRAME_COUNT, data, "FRAME_COUNT after a write");
    axi_write(REG_STATUS, 32'h0);
    expect_read(REG_STATUS, 32'h1, "STATUS after a write");
    axi_write(12'h040, 32'hFFFF_FFFF);
    expect_read(12'h040, 32'h0, "unmapped address 0x040");
    expect_read(12'hFFC, 32'h0, "unmapped address 0xFFC");
    expect_read(REG_CHANGE_THR + 12'h3, 32'h5A5A_5A5A & 32'h0000_3FFF, "CHANGE_THR at an unaligned address");

    // A read and a write of one register that take effect at one control
    // edge read the value before the write. Both edges are measured.
    axi_write(REG_VAR_THR2, 32'h0000_1111);
    wr_q.push_back({4'hF, REG_VAR_THR2, 32'h0000_2222});
    wr_pushed++;
    rd_q.push_back(REG_VAR_THR2);
    rd_pushed++;
    while (wr_finished != wr_pushed || rd_finished != rd_pushed)
      @(tick);
    if (r_rise_edge <= b_rise_edge && rd_last !== 32'h1111)
      fail($sformatf("read at control edge %0d, write at edge %0d: read 0x%08h, expected the old 0x1111", r_rise_edge,
                     b_rise_edge, rd_last));
    if (r_rise_edge > b_rise_edge && rd_last !== 32'h2222)
      fail($sformatf("read at control edge %0d after the write at edge %0d: read 0x%08h, expected 0x2222", r_rise_edge,
                     b_rise_edge, rd_last));
    $display("registers: a read and a write issued together take effect at control edges %0d and %0d", r_rise_edge,
             b_rise_edge);
  endtask

  // With the enable bit clear, a start of frame must wait with pix_tready
  // low, both the first one after a core reset and one after a whole frame.
  task automatic hold_sof_while_disabled(string where);
    int waited = 0;
    while (waited < 400) begin
      @(tick);
      if (pix_tvalid && pix_tready)
        fail($sformatf("start of frame taken %s while the enable bit is clear", where));
      waited++;
    end
    if (!pix_tvalid || !pix_tuser)
      fail($sformatf("no start of frame offered %s", where));
  endtask

  task automatic check_enable_hold();
    axi_write(REG_CTRL, 32'h0);
    irq_expect = '0;
    pix_stop_frame = 1;
    fresh_on_core_release = 1'b1;
    pulse_core_reset();
    hold_sof_while_disabled("after a core reset");
    axi_write(REG_CTRL, 32'h1);
    while (!pix_stopped)
      @(tick);
    axi_write(REG_CTRL, 32'h0);
    pix_stop_frame = -1;
    pix_stopped = 1'b0;
    hold_sof_while_disabled("after a whole frame");
    axi_write(REG_CTRL, 32'h1);
    wait_case_done();
    check_idle_registers("case after the enable bit was set");
  endtask

  task automatic wait_for_ready_pix();
    int stable = 0;
    while (stable < 8) begin
      @(tick);
      stable = (pix_tready === 1'b1) ? stable + 1 : 0;
    end
  endtask

  // The first-cycle accesses after a control reset: a write and a read go
  // out together at the first control edge with the pin high.
  task automatic ctrl_reset_accesses();
    wr_q.push_back({4'hF, REG_IRQ_ENABLE, 32'hF});
    wr_pushed++;
    rd_q.push_back(REG_CHANGE_THR);
    rd_pushed++;
    while (!rst_ctrl_n)
      @(tick);
    while (wr_finished != wr_pushed || rd_finished != rd_pushed)
      @(tick);
    if (rd_last !== 32'h400)
      fail($sformatf("CHANGE_THR reads 0x%08h right after a control reset, default 0x400", rd_last));
    expect_read(REG_STATUS, 32'h0, "STATUS after a control reset");
    expect_read(REG_IRQ_ENABLE, 32'hF, "IRQ_ENABLE written in the first cycle after a control reset");
  endtask

  // Rewrites the case's configuration up to the given frame and commits it.
  task automatic reapply_config(int last_frame);
    foreach (cfg_q[i])
      if (int'(cfg_q[i][51:44]) <= last_frame)
        axi_write(cfg_q[i][43:32], cfg_q[i][31:0]);
    axi_write(REG_CTRL, 32'h3);
  endtask

  task automatic check_register_defaults(string what);
    expect_read(REG_CTRL, 32'h0, what);
    expect_read(REG_STATUS, 32'h0, what);
    expect_read(REG_GEOMETRY, 32'h00B4_0028, what);
    expect_read(REG_CHANGE_THR, 32'h0000_0400, what);
    expect_read(REG_STATIC, 32'h0002_0040, what);
    expect_read(REG_SCENE_THR, 32'h0000_0708, what);
    expect_read(REG_VAR_THR01, 32'h0100_0040, what);
    expect_read(REG_VAR_THR2, 32'h0000_0400, what);
    for (int i = 0; i < 4; i++)
      expect_read(REG_QTABLE0 + 12'(4 * i), 32'h0, what);
    expect_read(REG_IRQ_STATUS, 32'h0, what);
  endtask

  task automatic test_resets();
    int offset;
    int ctrl_resets;
    load_case("small");
    if (sof_index.size() < 2)
      fail("resets needs a case with two frames");

    // Core reset once frame 1 is out whole on dec_ and before any beat of its
    // reference is taken. The agent goes on offering frame 1, which no frame
    // asks for, ahead of the fresh frame 0, so the ring must drop it by its tag.
    start_case();
    while (case_sofs < 2)
      @(tick);
    pix_sof_hold = 1'b1;
    while (cap_active || cap_tag != case_tag[1] || ref_len_q.size() == 0)
      @(tick);
    $display("resets: core reset with frame 1 whole on dec_ and %0d frames queued at the agent", ref_len_q.size());
    fresh_on_core_release = 1'b1;
    pulse_core_reset();
    pix_sof_hold = 1'b0;
    wait_case_done();
    check_idle_registers("resets, case after a reset with a stale reference queued");

    // A core reset while idle, so the next frame 0 has no reference again
    pulse_core_reset();

    // Core reset alone in the middle of a frame, then the case afresh
    start_case();
    wait_inside_frame(1, 10, 90);
    $display("resets: core reset in frame 1 at pixel beat %0d", pix_idx);
    fresh_on_core_release = 1'b1;
    core_reset_request = 1'b1;
    while (rst_core_n)
      @(tick);
    expect_read(REG_CHANGE_THR, {18'h0, cfg_change_thr(0)}, "CHANGE_THR read during a core reset");
    while (!rst_core_n)
      @(tick);

    // Core reset alone while the reference of frame 1 moves
    wait_inside_reference(1);
    $display("resets: core reset after %0d beats of the reference", ref_front_taken);
    fresh_on_core_release = 1'b1;
    pulse_core_reset();

    // Control resets alone during a write, at several core-cycle offsets
    // from the write's start, while the case runs on
    ctrl_resets = 4 + rand_range(0, 2);
    for (int i = 0; i < ctrl_resets; i++) begin
      offset = (i < 4) ? i : rand_range(0, 7);
      hold_sof_for_ctrl_reset();
      if (pix_sofs > 2)
        break;
      wr_q.push_back({4'hF, REG_VAR_THR2, 32'h0000_0400});
      wr_pushed++;
      while (!cfg_awvalid)
        @(tick);
      wait_cycles(offset);
      $display("resets: control reset %0d core cycles into a write, pixel beat %0d", offset, pix_idx);
      assert_ctrl_reset();
      ctrl_reset_accesses();
      reapply_config(0);
      pix_sof_hold = 1'b0;
      wait_cycles(rand_range(50, 400));
    end
    expect_read(REG_CHANGE_THR, {18'h0, cfg_change_thr(0)}, "CHANGE_THR after the configuration was restored");

    // Both resets together while the reference of frame 2 moves. The start
    // of frame is offered from the first core cycle after the reset and waits
    // for the commit.
    wait_inside_reference(2);
    $display("resets: both resets after %0d beats of the reference", ref_front_taken);
    fresh_on_core_release = 1'b1;
    core_reset_request = 1'b1;
    assert_ctrl_reset();
    ctrl_reset_accesses();
    reapply_config(0);
    irq_expect = '0;
    wait_case_done();
    check_idle_registers("resets, case after both resets");

    // Control reset alone while idle: every register back to its default
    hold_sof_for_ctrl_reset();
    assert_ctrl_reset();
    ctrl_reset_accesses();
    check_register_defaults("register after a control reset while idle");
    expect_read(REG_FRAME_COUNT, 32'(frame_records & 16'hFFFF), "FRAME_COUNT after a control reset");

    // Core reset alone while idle clears the core status and keeps the registers
    axi_write(REG_CHANGE_THR, 32'h0000_1234);
    pulse_core_reset();
    wait_cycles(4);
    expect_read(REG_FRAME_COUNT, 32'h0, "FRAME_COUNT after a core reset");
    expect_read(REG_SCENE_COUNT, 32'h0, "SCENE_COUNT after a core reset");
    expect_read(REG_CHANGE_THR, 32'h0000_1234, "CHANGE_THR kept through a core reset");
    pix_sof_hold = 1'b0;
    $display("resets: %0d core and %0d control resets", core_resets_done, ctrl_resets_done);
  endtask

  function automatic logic [13:0] cfg_change_thr(int frame);
    logic [13:0] value = 14'h400;
    foreach (cfg_q[i])
      if (int'(cfg_q[i][51:44]) <= frame && cfg_q[i][43:32] == REG_CHANGE_THR)
        value = cfg_q[i][13:0];
    return value;
  endfunction

  // Beats of the case that cut a frame on pix_: an early start of frame, or
  // a tlast early or missing, found from each frame's committed geometry.
  function automatic void find_pixel_errors(ref int errors[$]);
    int frame = -1;
    int wblk = 40;
    int hrow = 180;
    bit in_frame = 1'b0;
    int column = 0;
    int line = 0;
    bit last;
    errors.delete();
    foreach (pix_q[i]) begin
      if (pix_q[i][64]) begin
        if (in_frame)
          errors.push_back(i);
        frame++;
        foreach (cfg_q[j])
          if (int'(cfg_q[j][51:44]) == frame && cfg_q[j][43:32] == REG_GEOMETRY) begin
            wblk = clamp(int'(cfg_q[j][5:0]), 2, MAX_WBLK);
            hrow = clamp(int'(cfg_q[j][23:16]), 8, MAX_HROW);
          end
        in_frame = 1'b1;
        column = 0;
        line = 0;
      end
      if (!in_frame)
        continue;
      last = column == 8 * wblk - 1;
      if (pix_q[i][65] != last) begin
        errors.push_back(i);
        in_frame = 1'b0;
        continue;
      end
      column = last ? 0 : column + 1;
      if (last)
        line++;
      if (line == 8 * hrow)
        in_frame = 1'b0;
    end
  endfunction

  // Each cut on pix_ must raise the pixel framing interrupt by itself, so the
  // bit is cleared before every erroneous beat and polled after it. The next
  // stop is set as the driver is released, because two erroneous beats may
  // follow each other directly.
  task automatic check_pixel_error_events();
    int errors[$];
    logic [31:0] status;
    int polls;
    find_pixel_errors(errors);
    if (errors.size() > 0)
      pix_stop_beat = errors[0];
    foreach (errors[i]) begin
      while (!pix_stopped)
        @(tick);
      axi_write(REG_IRQ_STATUS, 32'h4);
      axi_read(REG_IRQ_STATUS, status);
      if (status[2] !== 1'b0)
        fail($sformatf("pixel framing interrupt set before the framing error at pixel beat %0d", errors[i]));
      pix_stop_beat = (i + 1 < errors.size()) ? errors[i + 1] : -1;
      pix_stopped = 1'b0;
      while (pix_idx <= errors[i])
        @(tick);
      polls = 0;
      do begin
        axi_read(REG_IRQ_STATUS, status);
        polls++;
      end while (!status[2] && polls < 40);
      if (!status[2])
        fail($sformatf("no pixel framing interrupt after the framing error at pixel beat %0d", errors[i]));
    end
    if (errors.size() > 0)
      $display("%s: %0d framing errors on pix_, each raised the interrupt", case_loaded, errors.size());
  endtask

  task automatic test_case(string name);
    load_case(name);
    // The pixel framing checks stop the driver inside frames, and the record holds wait.
    rate_check_on = name != "cut_pix" && name != "sof_burst";
    // Long rec_tready holds let the record FIFO fill, so a CLOSE of a cut
    // frame can wait for its credit.
    if (name == "cut_pix")
      rec_bursts = 1'b1;
    start_case();
    check_pixel_error_events();
    wait_case_done();
    check_idle_registers(name);
  endtask

  // In sof_burst, three frames of one beat (tuser with tlast) follow a whole
  // frame, so the third start of frame waits inside the block until the
  // whole frame has closed. The next frame's commit and start of frame are
  // offered during that wait.
  task automatic test_cut_pix();
    test_case("cut_pix");
    rec_bursts = 1'b0;
    pulse_core_reset();
    test_case("sof_burst");
  endtask

  // The broken reference is held back until the next frame of the case has
  // started, so that frame's request is queued before the break. Later
  // requests then wrap the request queue and reuse the broken one's entry.
  task automatic test_ref_break();
    test_case("ref_break");
    rate_check_on = 1'b0;
    pulse_core_reset();
    load_case("ref_reuse");
    if (ctl_word[1] == 32'hFFFF_FFFF)
      fail("ref_reuse needs a broken reference");
    ref_hold_frame = int'(ctl_word[1]) + 1;
    ref_hold_until = -1;
    start_case();
    wait_case_done();
    check_idle_registers("ref_reuse");
  endtask

  // SEQUENCE
  initial begin
    for (int i = 0; i < 256; i++) begin
      tag_wblk[i] = 40;
      tag_hrow[i] = 180;
      case_index_of_tag[i] = -1;
      case_tag[i] = '0;
      case_has_ref[i] = 1'b0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    debug = $test$plusargs("debug");
    tag_kept = $test$plusargs("tag_kept");
    tag_shift_known = !tag_kept;
    rng = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 32'h1234_5677);
    if (rng == 0)
      rng = 32'h1;
    $display("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload":   cycle_limit = 400000;
      "hd1080":     cycle_limit = 600000;
      "full_width": cycle_limit = 700000;
      "resets":     cycle_limit = 400000;
      default:      cycle_limit = 300000;
    endcase

    power_up();
    case (test_name)
      "workload":   test_workload();
      "stalls":     test_stalls();
      "resets":     test_resets();
      "commit_sof": test_commit_sof();
      "rec_stall":  test_rec_stall();
      "ref_break":  test_ref_break();
      "cut_pix":    test_cut_pix();
      "geometry", "hd1080", "full_width", "static", "edges":
        test_case(test_name);
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%s: %0d records, %0d pixel beats, %0d reference beats in %0d cycles",
             test_name, records_seen, pix_taken_total, ref_taken_total, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
