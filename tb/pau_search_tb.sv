module pau_search_tb;
  import pau_pkg::*;

  localparam int PASSES = (65 + LANES - 1) / LANES;      // passes per dy
  localparam int WORDS = (LANES == 20) ? 3 : 2;           // ring words a pass row reads
  localparam int BLOCK_PASSES = 17 * PASSES;
  localparam int MAX_FRAMES = 8;
  localparam int MAX_LINES = 48;
  localparam int MAX_WIDTH = 64;
  localparam int LATENCY_LIMIT = 10;

  // PORTS
  real          period_ns = 1.0;
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;

  logic         rq_valid = 1'b0;
  logic         rq_ready;
  row_entry_t   rq_data = '0;
  logic         row_done;
  logic         row_done_slot;

  logic         ld_valid;
  logic         ld_ready = 1'b0;
  logic         ld_slot;
  logic [6:0]   ld_bx;
  logic [3:0]   ld_lines;
  logic         ld_done = 1'b0;
  logic         blk_swap;
  logic [511:0] blk_pixels = '0;

  logic              ring_head_valid = 1'b0;
  logic [8:0]        ring_head_lines = '0;
  logic              ring_head_broken = 1'b0;
  logic [4:0]        ring_head_base = '0;
  logic [8:0]        ring_keep_from;
  logic              ring_release;
  logic [4:0]        ring_rd_en;
  logic [4:0][7:0]   ring_rd_addr;
  logic [4:0][127:0] ring_rd_q = '0;

  logic         rec_pop = 1'b0;
  logic         dec_idle = 1'b1;
  logic         res_valid;
  result_t      res_data;
  snapshot_t    frm_snap;
  logic [7:0]   frm_tag;
  logic         frm_has_ref;
  logic         best_strobe;
  logic [13:0]  best_sad;
  logic [10:0]  best_idx;

  pau_search dut (.*);

  // LOOP BOUNDS
  // Variables rather than constants, so that the simulator compiles the
  // golden search as loops instead of unrolling it.
  int           block_size = 8;
  int           dy_max = 8;
  int           lane_count = LANES;
  int           pass_count = PASSES;
  int           word_count = WORDS;
  int           bank_count = 5;
  int           word_pixels = 16;
  int           line_count = MAX_LINES;
  int           width_count = MAX_WIDTH;

  // RUN STATE
  int unsigned  seed = 1;
  longint       cycle = 0;
  longint       last_progress = 0;
  bit           failed = 1'b0;
  logic [31:0]  rng = 32'h1;
  event         tick;

  // FRAMES
  int           frames = 0;
  int           f_wblk[MAX_FRAMES];
  int           f_hrow[MAX_FRAMES];
  int           f_rows[MAX_FRAMES];             // block rows sent before the CLOSE
  bit           f_short[MAX_FRAMES];
  bit           f_has_ref[MAX_FRAMES];
  int           f_break[MAX_FRAMES];            // complete reference lines before a break, or -1
  snapshot_t    f_snap[MAX_FRAMES];
  logic [7:0]   f_tag[MAX_FRAMES];
  byte unsigned cur_pix[MAX_FRAMES][MAX_LINES][MAX_WIDTH];
  byte unsigned ref_pix[MAX_FRAMES][MAX_LINES][MAX_WIDTH];

  // ROW QUEUE MODEL
  row_entry_t   entries[$];
  int           entry_frame[$];
  int           entry_next = 0;
  longint       entry_time = 0;
  bit           rq_will = 1'b0;
  bit           slot_busy[2];
  int           rows_pushed = 0;
  int           closes_taken = 0;
  int           close_taken_frame[$];

  // LOADER MODEL
  typedef struct packed {
    logic [3:0] frame;
    logic [5:0] row;
    logic [6:0] bx;
    logic       slot;
    logic [3:0] lines;
  } load_t;
  load_t        load_expect[$];
  load_t        load_current;
  load_t        next_block;
  bit           ld_will = 1'b0;
  logic         ld_taken_slot = 1'b0;
  logic [6:0]   ld_taken_bx = '0;
  logic [3:0]   ld_taken_lines = '0;
  bit           loading = 1'b0;
  int           load_left = 0;
  bit           next_full = 1'b0;
  bit           swap_will = 1'b0;
  logic [511:0] next_pixels = '0;
  int           rows_loaded_slot[$];            // slots whose last block is loaded, oldest first
  int           blocks_started = 0;

  // RING MODEL
  logic [127:0] bank_mem[5][256];
  logic [4:0][127:0] macro_now = '0;
  logic [4:0][127:0] macro_prev = '0;
  int           slot_run[32];
  int           slot_words[32];
  int           ref_queue[$];                   // frames whose reference is requested, head first
  int           base_run[MAX_FRAMES];
  bit           intake_started[MAX_FRAMES];
  bit           intake_done[MAX_FRAMES];
  int           intake_line[MAX_FRAMES];
  int           intake_word[MAX_FRAMES];
  int           lines_done[MAX_FRAMES];
  int           lines_shown[MAX_FRAMES];
  bit           broken[MAX_FRAMES];
  bit           released[MAX_FRAMES];
  int           next_run = 0;
  int           intake_gap_pct = 0;
  bit           release_will = 1'b0;

  // SEARCH CHECKS
  typedef struct packed {
    logic [6:0]       pass;
    logic [2:0]       row;
    logic [4:0]       mask;
    logic [4:0][7:0]  addr;
    logic [15:0]      run;
    logic [5:0]       wblk;
    logic [13:0]      sad;              // running best after the pass, on row 7
    logic [10:0]      idx;
    logic             any;
  } read_t;
  typedef struct packed {
    longint           cycle;
    logic [4:0]       mask;
    logic [4:0][7:0]  addr;
    logic [4:0][15:0] run;              // line each addressed slot held
    logic [4:0][7:0]  words;
  } seen_read_t;
  localparam int READ_LEAD = 4;        // cycles a read may come before its block's blk_swap
  read_t        reads_expect[$];
  seen_read_t   reads_seen[$];
  bit           work_no_ref = 1'b0;
  int           read_frame = 0;
  int           pass_sad[BLOCK_PASSES];
  int           pass_idx[BLOCK_PASSES];
  bit           pass_any[BLOCK_PASSES];
  longint       pend_cycle[$];
  int           pend_sad[$];
  int           pend_idx[$];
  bit           pend_any[$];
  longint       no_ref_until = 0;
  int           latency_max = -1;
  int           passes_checked = 0;
  result_t      result_expect[$];
  int           result_frame[$];
  int           results_seen = 0;

  // RECORD PATH MODEL
  longint       decision_done[$];               // cycle at which each record enters the FIFO
  int           fifo_count = 0;
  int           pops = 0;
  int           pop_pct = 50;
  int           pop_hold = 0;

  // RANDOM NUMBERS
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

  function automatic void fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("cycle %0d: %s", cycle, message);
      $display("BENCH FAIL: %s", message);
      $finish;
    end
  endfunction

  function automatic int clamp(int value, int low, int high);
    return value < low ? low : (value > high ? high : value);
  endfunction

  // GEOMETRY
  function automatic int quarter_lines(int frame);
    return 2 * f_hrow[frame];
  endfunction

  function automatic int block_rows(int frame);
    return (f_hrow[frame] + 3) / 4;
  endfunction

  function automatic int row_lines(int frame, int row);
    return clamp(quarter_lines(frame) - 8 * row, 0, 8);
  endfunction

  // A row is searched against the reference when the lines it needs came in
  // before the reference broke.
  function automatic bit row_no_ref(int frame, int row);
    if (!f_has_ref[frame])
      return 1'b1;
    if (f_break[frame] < 0)
      return 1'b0;
    return clamp(8 * row + 16, 0, quarter_lines(frame)) > f_break[frame];
  endfunction

  // PICTURES
  // Each frame gets one of three contents: a shifted reference with noise,
  // a narrow range of values that makes many candidates tie, or noise alone.
  task automatic make_pictures(int frame);
    int kind = rand_range(0, 2);
    int shift_x = rand_range(-20, 20);
    int shift_y = rand_range(-6, 6);
    int height = quarter_lines(frame);
    int width = 16 * f_wblk[frame];
    for (int y = 0; y < line_count; y++)
      for (int x = 0; x < width_count; x++) begin
        case (kind)
          0: cur_pix[frame][y][x] = byte'(rand_range(0, 255));
          1: cur_pix[frame][y][x] = byte'(rand_range(100, 102));
          default: cur_pix[frame][y][x] = byte'((x * 7 + y * 13 + rand_range(0, 40)) & 8'hFF);
        endcase
      end
    for (int y = 0; y < line_count; y++)
      for (int x = 0; x < width_count; x++) begin
        int source_x = clamp(x + shift_x, 0, width - 1);
        int source_y = clamp(y + shift_y, 0, height - 1);
        case (kind)
          0: ref_pix[frame][y][x] = byte'(clamp(int'(cur_pix[frame][source_y][source_x]) + rand_range(-6, 6), 0, 255));
          1: ref_pix[frame][y][x] = byte'(rand_range(100, 102));
          default: ref_pix[frame][y][x] = byte'(rand_range(0, 255));
        endcase
      end
  endtask

  // FRAME PLAN
  task automatic plan_frame(int wblk, int hrow, bit has_ref, int break_lines, int rows, bit cut);
    int frame = frames;
    frames++;
    f_wblk[frame] = wblk;
    f_hrow[frame] = hrow;
    f_has_ref[frame] = has_ref;
    f_break[frame] = break_lines;
    f_rows[frame] = rows;
    f_short[frame] = cut;
    f_tag[frame] = 8'(rand32());
    f_snap[frame] = {rand32(), rand32(), rand32(), rand32(), rand32(), rand32(), rand32(), rand32()};
    f_snap[frame].wblk = 6'(wblk);
    f_snap[frame].hrow = 8'(hrow);
    make_pictures(frame);
  endtask

  task automatic plan_frames();
    int wblk = rand_range(2, 3);
    int hrow = (rand_range(0, 1) == 1) ? 9 : rand_range(10, 12);
    int tall = 24;
    int last_wblk = rand_range(2, 4);
    int last_hrow = rand_range(8, 11);
    plan_frame(wblk, hrow, 1'b0, -1, block_rows_of(hrow), 1'b0);
    plan_frame(wblk, hrow, 1'b1, -1, block_rows_of(hrow), 1'b0);
    plan_frame(wblk, hrow, 1'b1, rand_range(4, 2 * hrow - 1), block_rows_of(hrow), 1'b0);
    plan_frame(2, tall, 1'b1, -1, block_rows_of(tall), 1'b0);
    plan_frame(2, tall, 1'b1, -1, 2, 1'b1);
    plan_frame(wblk, hrow, 1'b0, -1, 0, 1'b1);
    plan_frame(last_wblk, last_hrow, 1'b1, -1, block_rows_of(last_hrow), 1'b0);

    // Row queue entries, with slots alternating across frames
    for (int frame = 0; frame < frames; frame++) begin
      for (int row = 0; row < f_rows[frame]; row++)
        push_entry(frame, 1'b0, row == 0, row);
      push_entry(frame, 1'b1, f_rows[frame] == 0, 0);
    end
  endtask

  function automatic int block_rows_of(int hrow);
    return (hrow + 3) / 4;
  endfunction

  function automatic void push_entry(int frame, bit close, bit first, int row);
    row_entry_t entry;
    entry = '0;
    if (!close)
      for (int bx = 0; bx < 2 * f_wblk[frame]; bx++)
        load_expect.push_back('{frame: 4'(frame), row: 6'(row), bx: 7'(bx), slot: 1'(rows_pushed % 2),
                                lines: 4'(row_lines(frame, row))});
    entry.close = close;
    entry.first = first;
    entry.short_frame = close && f_short[frame];
    entry.has_ref = f_has_ref[frame];
    entry.tag = f_tag[frame];
    entry.row = 6'(row);
    entry.slot = close ? 1'b0 : 1'(rows_pushed % 2);
    entry.lines = close ? 4'd0 : 4'(row_lines(frame, row));
    entry.snap = f_snap[frame];
    if (!close)
      rows_pushed++;
    entries.push_back(entry);
    entry_frame.push_back(frame);
  endfunction

  // GOLDEN SEARCH
  function automatic int block_sad(int frame, int row, int bx, int dx, int dy);
    int sad = 0;
    int lines = row_lines(frame, row);
    for (int r = 0; r < block_size; r++)
      for (int c = 0; c < block_size; c++) begin
        int current = cur_pix[frame][8 * row + clamp(r, 0, lines - 1)][8 * bx + c];
        int reference = ref_pix[frame][clamp(8 * row + r + dy, 0, quarter_lines(frame) - 1)][8 * bx + c + dx];
        sad += (current > reference) ? current - reference : reference - current;
      end
    return sad;
  endfunction

  function automatic bit candidate_valid(int frame, int row, int bx, int dx, int dy);
    int width = 16 * f_wblk[frame];
    int padded = 8 * block_rows(frame);
    if (dx < -32 || dx > 32)
      return 1'b0;
    if (8 * bx + dx < 0 || 8 * bx + dx + 7 > width - 1)
      return 1'b0;
    if (8 * row + dy < 0 || 8 * row + dy + 7 > padded - 1)
      return 1'b0;
    return 1'b1;
  endfunction

  // Fills the running best after every pass and the block's result.
  function automatic void golden_block(load_t block, output result_t result);
    int frame = int'(block.frame);
    int row = int'(block.row);
    int bx = int'(block.bx);
    int best = 1 << 20;
    int best_at = 0;
    int pass = 0;
    result = '0;
    result.bx = block.bx;
    result.by = block.row;
    if (row_no_ref(frame, row)) begin
      result.best_dx = 7'd32;
      result.best_dy = 5'd8;
      result.no_ref = 1'b1;
      return;
    end
    for (int dy = -dy_max; dy <= dy_max; dy++)
      for (int k = 0; k < pass_count; k++) begin
        for (int lane = 0; lane < lane_count; lane++) begin
          int dx = -32 + k * LANES + lane;
          int sad;
          if (!candidate_valid(frame, row, bx, dx, dy))
            continue;
          sad = block_sad(frame, row, bx, dx, dy);
          if (sad < best) begin
            best = sad;
            best_at = (dy + 8) * 65 + dx + 32;
          end
        end
        pass_sad[pass] = best;
        pass_idx[pass] = best_at;
        pass_any[pass] = best < (1 << 20);
        pass++;
      end
    result.best_sad = 14'(best);
    result.best_dx = 7'(best_at % 65);
    result.best_dy = 5'(best_at / 65);
    result.zero_sad = 14'(block_sad(frame, row, bx, 0, 0));
  endfunction

  // Ring reads of every pass row, as the address register must show them.
  function automatic void plan_reads(load_t block);
    int frame = int'(block.frame);
    int row = int'(block.row);
    int bx = int'(block.bx);
    int pass = 0;
    for (int dy = -dy_max; dy <= dy_max; dy++)
      for (int k = 0; k < pass_count; k++) begin
        for (int r = 0; r < block_size; r++) begin
          read_t read;
          int line = clamp(8 * row + r + dy, 0, quarter_lines(frame) - 1);
          int run = base_run[frame] + line;
          int x0 = 8 * bx - 32 + k * LANES;
          int first_word = (x0 + 64) / 16 - 4;
          read = '0;
          read.pass = 7'(pass);
          read.row = 3'(r);
          read.run = 16'(run);
          read.wblk = 6'(f_wblk[frame]);
          read.sad = 14'(pass_sad[pass]);
          read.idx = 11'(pass_idx[pass]);
          read.any = pass_any[pass];
          for (int i = 0; i < word_count; i++) begin
            int word = clamp(first_word + i, 0, f_wblk[frame] - 1);
            read.mask[word % 5] = 1'b1;
            read.addr[word % 5] = 8'((run % 32) * 8 + word / 5);
          end
          reads_expect.push_back(read);
        end
        pass++;
      end
  endfunction

  function automatic logic [511:0] block_pixels(load_t block);
    logic [511:0] pixels = '0;
    int frame = int'(block.frame);
    for (int r = 0; r < block_size; r++)
      for (int c = 0; c < block_size; c++)
        pixels[64 * r + 8 * c +: 8] = cur_pix[frame][8 * int'(block.row) + clamp(r, 0, int'(block.lines) - 1)][8 * int'(block.bx) + c];
    return pixels;
  endfunction

  function automatic logic [127:0] ref_word(int frame, int line, int word);
    logic [127:0] value;
    for (int i = 0; i < word_pixels; i++)
      value[8 * i +: 8] = ref_pix[frame][line][16 * word + i];
    return value;
  endfunction

  // ROW QUEUE
  // The search loads a row's blocks from the entry at the head of the queue
  // and may take the entry at any time, so the slot is marked busy from the
  // moment the entry is offered.
  function automatic void step_row_queue();
    row_entry_t entry;
    int frame;
    if (rq_will) begin
      entry = entries[entry_next];
      frame = entry_frame[entry_next];
      if (entry.close && !dec_idle)
        fail("search took a CLOSE while the decision unit was busy");
      if (entry.close) begin
        closes_taken++;
        close_taken_frame.push_back(frame);
        result_expect.push_back('{close: 1'b1, bx: '0, by: '0, best_sad: '0, best_dx: '0, best_dy: '0, zero_sad: '0,
                                  no_ref: 1'b0, short_frame: f_short[frame], ref_lost: f_has_ref[frame] && broken[frame]});
        result_frame.push_back(frame);
        if (f_rows[frame] == 0)
          request_next_reference(frame);
      end else begin
        if (load_expect.size() > 0 && load_expect[0].frame == 4'(frame) && load_expect[0].row == entry.row)
          fail($sformatf("row entry %0d of frame %0d taken before its blocks were loaded", entry.row, frame));
        if (int'(entry.row) == f_rows[frame] - 1)
          request_next_reference(frame);
      end
      entry_next++;
      rq_valid = 1'b0;
      rq_will = 1'b0;
      entry_time = cycle + rand_range(0, 3) * rand_range(0, 400);
    end
    if (rq_valid || entry_next >= entries.size() || cycle < entry_time)
      return;
    entry = entries[entry_next];
    if (!entry.close && slot_busy[entry.slot])
      return;
    if (!entry.close)
      slot_busy[entry.slot] = 1'b1;
    rq_data = entry;
    rq_valid = 1'b1;
  endfunction

  // LOADER AND BLOCK REGISTER
  function automatic void step_loader();
    if (swap_will) begin
      swap_will = 1'b0;
      blk_pixels = next_pixels;
      next_full = 1'b0;
    end
    if (ld_will) begin
      ld_will = 1'b0;
      if (load_expect.size() == 0)
        fail("block load with no row in the current buffer");
      load_current = load_expect.pop_front();
      if (ld_taken_slot !== load_current.slot || ld_taken_bx !== load_current.bx || ld_taken_lines !== load_current.lines)
        fail($sformatf("block load slot %0d bx %0d lines %0d, expected slot %0d bx %0d lines %0d", ld_taken_slot,
                       ld_taken_bx, ld_taken_lines, load_current.slot, load_current.bx, load_current.lines));
      loading = 1'b1;
      load_left = rand_range(9, 16);
    end
    ld_done = 1'b0;
    if (loading) begin
      load_left--;
      if (load_left == 0) begin
        loading = 1'b0;
        ld_done = 1'b1;
        next_full = 1'b1;
        next_block = load_current;
        next_pixels = block_pixels(load_current);
        if (int'(load_current.bx) == 2 * f_wblk[load_current.frame] - 1)
          rows_loaded_slot.push_back(int'(load_current.slot));
      end
    end
    ld_ready = !next_full && !loading;
  endfunction

  // RING
  // The next frame's reference is requested once this frame's last row is
  // in, as the next start of frame would be while that row is searched.
  function automatic void request_next_reference(int frame);
    if (frame + 1 < frames && f_has_ref[frame + 1])
      request_reference(frame + 1);
  endfunction

  function automatic void request_reference(int frame);
    foreach (ref_queue[i])
      if (ref_queue[i] == frame)
        return;
    ref_queue.push_back(frame);
  endfunction

  function automatic int intake_frame();
    foreach (ref_queue[i])
      if (!intake_done[ref_queue[i]])
        return ref_queue[i];
    return -1;
  endfunction

  // Writes at most one reference word a cycle, into a bank that the search
  // does not read in that cycle, and only into slots that hold no line the
  // search may still need.
  function automatic void step_ring_intake();
    int frame = intake_frame();
    int head;
    int oldest;
    int line;
    int word;
    int run;
    int bank;
    int slot;
    if (frame < 0 || chance(intake_gap_pct))
      return;
    head = ref_queue[0];
    line = intake_line[frame];
    word = intake_word[frame];
    if (!intake_started[frame]) begin
      base_run[frame] = next_run;
      intake_started[frame] = 1'b1;
    end
    run = base_run[frame] + line;
    // The oldest line still needed is clipped to the head's complete lines,
    // because a head that broke early holds fewer lines than keep_from names.
    oldest = base_run[head] + ((int'(ring_keep_from) < lines_done[head]) ? int'(ring_keep_from) : lines_done[head]);
    if (!intake_started[head])
      oldest = next_run;
    if (run >= oldest + 32)
      return;
    bank = word % 5;
    if (ring_rd_en[bank])
      return;
    slot = run % 32;

    // The break drops the last beat of line f_break, so that line is never complete.
    if (f_break[frame] >= 0 && line == f_break[frame] && word == f_wblk[frame] - 1) begin
      broken[frame] = 1'b1;
      intake_done[frame] = 1'b1;
      return;
    end
    if (word == 0) begin
      slot_run[slot] = run;
      slot_words[slot] = 0;
      next_run = run + 1;
    end
    bank_mem[bank][slot * 8 + word / 5] = ref_word(frame, line, word);
    slot_words[slot]++;
    intake_word[frame]++;
    if (intake_word[frame] == f_wblk[frame]) begin
      intake_word[frame] = 0;
      intake_line[frame]++;
      lines_done[frame]++;
      if (intake_line[frame] == quarter_lines(frame))
        intake_done[frame] = 1'b1;
    end
  endfunction

  function automatic void step_ring_status();
    int head;
    if (release_will) begin
      release_will = 1'b0;
      head = ref_queue.pop_front();
      released[head] = 1'b1;
      intake_done[head] = 1'b1;
    end
    ring_head_valid = ref_queue.size() > 0;
    if (ref_queue.size() > 0) begin
      head = ref_queue[0];
      ring_head_lines = 9'(lines_shown[head]);
      ring_head_broken = broken[head];
      ring_head_base = 5'((intake_started[head] ? base_run[head] : next_run) % 32);
    end else begin
      ring_head_lines = '0;
      ring_head_broken = 1'b0;
      ring_head_base = '0;
    end
    foreach (lines_shown[i])
      lines_shown[i] = lines_done[i];
  endfunction

  // Bank outputs follow the read address by two cycles, as the macro and
  // the ring's output register do.
  function automatic void step_ring_reads();
    ring_rd_q = macro_prev;
    macro_prev = macro_now;
    for (int bank = 0; bank < bank_count; bank++)
      if (ring_rd_en[bank])
        macro_now[bank] = bank_mem[bank][ring_rd_addr[bank]];
  endfunction

  // SEARCH CHECKS
  // Reads are matched in order against the passes of the blocks started so
  // far. A block's first reads may show up a few cycles before its blk_swap,
  // so every read waits in a short buffer with what its slots held then.
  function automatic void capture_reads();
    seen_read_t seen;
    if (ring_rd_en === 5'b0)
      return;
    seen.cycle = cycle;
    seen.mask = ring_rd_en;
    seen.addr = ring_rd_addr;
    for (int bank = 0; bank < bank_count; bank++) begin
      int slot = int'(ring_rd_addr[bank]) / 8;
      seen.run[bank] = 16'(slot_run[slot]);
      seen.words[bank] = 8'(slot_words[slot]);
    end
    reads_seen.push_back(seen);
  endfunction

  function automatic void match_reads();
    read_t expected;
    seen_read_t seen;
    while (reads_seen.size() > 0) begin
      seen = reads_seen[0];
      if (reads_expect.size() == 0) begin
        if (cycle - seen.cycle <= READ_LEAD)
          return;
        if (!work_no_ref)
          fail($sformatf("ring read %b beyond the passes of the block", seen.mask));
        void'(reads_seen.pop_front());
        continue;
      end
      expected = reads_expect.pop_front();
      void'(reads_seen.pop_front());
      if (seen.mask !== expected.mask)
        fail($sformatf("pass %0d row %0d reads banks %b, expected %b", expected.pass, expected.row, seen.mask,
                       expected.mask));
      for (int bank = 0; bank < bank_count; bank++)
        if (expected.mask[bank]) begin
          if (seen.addr[bank] !== expected.addr[bank])
            fail($sformatf("pass %0d row %0d reads bank %0d address %0d, expected %0d", expected.pass, expected.row,
                           bank, seen.addr[bank], expected.addr[bank]));
          if (seen.run[bank] != expected.run || int'(seen.words[bank]) < int'(expected.wblk))
            fail($sformatf("pass %0d row %0d reads ring line %0d, its slot held line %0d with %0d words",
                           expected.pass, expected.row, expected.run, seen.run[bank], seen.words[bank]));
        end
      if (expected.row == 3'd7) begin
        pend_cycle.push_back(seen.cycle);
        pend_sad.push_back(expected.sad);
        pend_idx.push_back(expected.idx);
        pend_any.push_back(expected.any);
      end
    end
  endfunction

  // The latency runs from the cycle that shows a pass's row-7 read address to
  // the cycle whose best_strobe carries that pass's running best.
  function automatic void check_strobe();
    int latency;
    if (best_strobe !== 1'b1)
      return;
    if (pend_cycle.size() == 0) begin
      if (work_no_ref || cycle <= no_ref_until)
        return;
      fail("best_strobe without a pass in flight");
    end
    latency = int'(cycle - pend_cycle.pop_front());
    if (latency > latency_max)
      latency_max = latency;
    if (latency > LATENCY_LIMIT)
      fail($sformatf("pass result %0d cycles after its last read address, limit %0d", latency, LATENCY_LIMIT));
    if (pend_any[0] && (int'(best_sad) != pend_sad[0] || int'(best_idx) != pend_idx[0]))
      fail($sformatf("running best %0d at %0d after a pass, expected %0d at %0d", best_sad, best_idx, pend_sad[0],
                     pend_idx[0]));
    void'(pend_sad.pop_front());
    void'(pend_idx.pop_front());
    void'(pend_any.pop_front());
    passes_checked++;
  endfunction

  function automatic void start_block();
    result_t result;
    int need;
    if (!next_full)
      fail("blk_swap with an empty next-block register");
    blocks_started++;
    if (work_no_ref)
      no_ref_until = cycle + 12;
    golden_block(next_block, result);
    work_no_ref = result.no_ref;
    read_frame = int'(next_block.frame);
    if (!result.no_ref) begin
      need = clamp(8 * int'(next_block.row) + 16, 0, quarter_lines(read_frame));
      if (lines_done[read_frame] < need)
        fail($sformatf("block row %0d started with %0d reference lines in the ring, %0d needed", next_block.row,
                       lines_done[read_frame], need));
      plan_reads(next_block);
    end
    result_expect.push_back(result);
    result_frame.push_back(int'(next_block.frame));
  endfunction

  function automatic void check_result();
    result_t expected;
    int frame;
    if (res_valid !== 1'b1)
      return;
    last_progress = cycle;
    if (result_expect.size() == 0)
      fail("result with none expected");
    expected = result_expect.pop_front();
    frame = result_frame.pop_front();
    if (expected.close) begin
      if (res_data.close !== 1'b1 || res_data.short_frame !== expected.short_frame || res_data.ref_lost !== expected.ref_lost)
        fail($sformatf("frame %0d close result close %b short %b lost %b, expected short %b lost %b", frame,
                       res_data.close, res_data.short_frame, res_data.ref_lost, expected.short_frame, expected.ref_lost));
    end else if (res_data.close !== 1'b0 || res_data.bx !== expected.bx || res_data.by !== expected.by ||
                 res_data.best_sad !== expected.best_sad || res_data.best_dx !== expected.best_dx ||
                 res_data.best_dy !== expected.best_dy || res_data.zero_sad !== expected.zero_sad ||
                 res_data.no_ref !== expected.no_ref) begin
      fail($sformatf("frame %0d block bx %0d by %0d: sad %0d dx %0d dy %0d zero %0d no_ref %b, expected sad %0d dx %0d dy %0d zero %0d no_ref %b",
                     frame, res_data.bx, res_data.by, res_data.best_sad, res_data.best_dx, res_data.best_dy,
                     res_data.zero_sad, res_data.no_ref, expected.best_sad, expected.best_dx, expected.best_dy,
                     expected.zero_sad, expected.no_ref));
    end
    if (frm_tag !== f_tag[frame] || frm_has_ref !== f_has_ref[frame] || frm_snap !== f_snap[frame])
      fail($sformatf("frame %0d result with frame tag %0d has_ref %b, expected %0d %b, or another snapshot", frame,
                     frm_tag, frm_has_ref, f_tag[frame], f_has_ref[frame]));
    results_seen++;
    decision_done.push_back(cycle + rand_range(3, 14));
  endfunction

  // Records reach the FIFO some cycles after their result and leave it in
  // bursts, with long holds that use up every credit.
  function automatic void step_records();
    int used;
    rec_pop = 1'b0;
    dec_idle = decision_done.size() == 0;
    while (decision_done.size() > 0 && decision_done[0] <= cycle) begin
      void'(decision_done.pop_front());
      fifo_count++;
      if (fifo_count > REC_DEPTH)
        fail($sformatf("record FIFO holds %0d records, depth %0d", fifo_count, REC_DEPTH));
    end
    if (pop_hold > 0) begin
      pop_hold--;
    end else if (rand32() % 20000 == 0) begin
      pop_hold = rand_range(1000, 6000);
    end else if (fifo_count > 0 && chance(pop_pct)) begin
      fifo_count--;
      pops++;
      rec_pop = 1'b1;
    end
    used = blocks_started + closes_taken - pops;
    if (used > REC_DEPTH)
      fail($sformatf("%0d records owed against %0d credits", used, REC_DEPTH));
  endfunction

  // MAIN LOOP
  // Inputs change at the falling edge. Some outputs of the unit depend on
  // its inputs through logic (ld_valid on rq_valid, rq_ready on ld_ready),
  // so handshakes are sampled a quarter period later, once that has settled.
  always @(negedge clk) begin
    cycle++;
    if (rst_n) begin
      step_loader();
      step_row_queue();
      step_ring_status();
      step_ring_reads();
      step_ring_intake();
      step_records();
    end
  end

  always @(negedge clk) begin
    #(period_ns / 4.0);
    if (rst_n) begin
      swap_will = blk_swap === 1'b1;
      if (swap_will)
        start_block();
      capture_reads();
      match_reads();
      check_strobe();
      check_result();
      if (ring_release === 1'b1) begin
        if (ref_queue.size() == 0)
          fail("ring_release with no reference requested");
        if (close_taken_frame.size() == 0 || close_taken_frame[close_taken_frame.size() - 1] != ref_queue[0])
          fail($sformatf("ring_release of frame %0d before its CLOSE was taken", ref_queue[0]));
        release_will = 1'b1;
      end
      if (row_done === 1'b1) begin
        if (rows_loaded_slot.size() == 0 || rows_loaded_slot[0] != int'(row_done_slot))
          fail($sformatf("row_done for slot %0d before the last block of that slot's row was loaded", row_done_slot));
        void'(rows_loaded_slot.pop_front());
        slot_busy[row_done_slot] = 1'b0;
      end
      rq_will = rq_valid && rq_ready;
      ld_will = ld_valid && ld_ready;
      ld_taken_slot = ld_slot;
      ld_taken_bx = ld_bx;
      ld_taken_lines = ld_lines;
      if (rq_will || ld_will || swap_will || best_strobe)
        last_progress = cycle;
    end
    if (cycle - last_progress > 40000)
      fail($sformatf("watchdog: nothing moved for 40000 cycles (entry %0d of %0d, %0d results)", entry_next,
                     entries.size(), results_seen));
    -> tick;
  end

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // SEQUENCE
  initial begin
    void'($value$plusargs("seed=%d", seed));
    rng = 32'h2545_F491 ^ (seed * 32'h0100_0193 + 32'h5bd1_e995);
    if (rng == 0)
      rng = 32'h1;
    foreach (slot_run[i]) begin
      slot_run[i] = -1;
      slot_words[i] = 0;
    end
    for (int i = 0; i < MAX_FRAMES; i++) begin
      base_run[i] = 0;
      intake_started[i] = 1'b0;
      intake_done[i] = 1'b0;
      intake_line[i] = 0;
      intake_word[i] = 0;
      lines_done[i] = 0;
      lines_shown[i] = 0;
      broken[i] = 1'b0;
      released[i] = 1'b0;
    end
    slot_busy[0] = 1'b0;
    slot_busy[1] = 1'b0;
    for (int bank = 0; bank < bank_count; bank++)
      for (int address = 0; address < 256; address++)
        bank_mem[bank][address] = {rand32(), rand32(), rand32(), rand32()};
    intake_gap_pct = rand_range(0, 70);
    pop_pct = rand_range(20, 100);
    plan_frames();
    if (f_has_ref[0])
      request_reference(0);
    $display("seed %0d: %0d frames, %0d row queue entries, %0d lanes, intake gaps %0d%%", seed, frames, entries.size(),
             LANES, intake_gap_pct);

    repeat (6)
      @(tick);
    rst_n = 1'b1;
    while (entry_next < entries.size() || result_expect.size() > 0 || results_seen < blocks_started + closes_taken)
      @(tick);
    repeat (200)
      @(tick);
    if (pend_cycle.size() != 0)
      fail($sformatf("%0d passes never reached the running best", pend_cycle.size()));
    if (reads_expect.size() != 0)
      fail($sformatf("%0d pass rows never read the ring", reads_expect.size()));
    foreach (f_has_ref[i])
      if (i < frames && f_has_ref[i] && !released[i])
        fail($sformatf("reference of frame %0d never released", i));
    if (passes_checked == 0)
      fail("no pass latency measured");
    $display("%0d blocks, %0d passes timed, %0d cycles", blocks_started, passes_checked, cycle);
    $display("FIGURE search_latency %0d", latency_max);
    $display("BENCH PASS");
    $finish;
  end

endmodule
