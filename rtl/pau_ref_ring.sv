// Reference ring: previous-frame intake, line bookkeeping and five banked line memories.
module pau_ref_ring (
  input  logic               clk,
  input  logic               rst_n,

  // REFERENCE IN
  input  logic [127:0]       ref_tdata,
  input  logic               ref_tvalid,
  output logic               ref_tready,
  input  logic [8:0]         ref_tuser,
  input  logic               ref_tlast,

  // REFERENCE REQUESTS
  input  logic               rreq_valid,
  output logic               rreq_ready,
  input  logic [31:0]        rreq_number,
  input  logic [5:0]         rreq_wblk,
  input  logic [7:0]         rreq_hrow,

  // HEAD STATUS
  output logic               ring_head_valid,
  output logic [8:0]         ring_head_lines,
  output logic               ring_head_broken,
  output logic [4:0]         ring_head_base,
  input  logic [8:0]         ring_keep_from,
  input  logic               ring_release,

  // SEARCH READS
  input  logic [4:0]         ring_rd_en,
  input  logic [4:0][7:0]    ring_rd_addr,
  output logic [4:0][127:0]  ring_rd_q,

  // EVENTS
  output logic               ev_ref_err
);

  localparam int DEPTH = 3;

  // REQUEST QUEUE
  // One entry per frame that has a reference, in frame order. Four entries are
  // kept so that the pointers wrap freely, and at most three are in use. The
  // receive offset counts the entries from the head whose reference is
  // complete or broken.
  logic [3:0][31:0] entry_number;
  logic [3:0][5:0] entry_wblk;
  logic [3:0][8:0] entry_hq;              // reference lines, 2 HROW
  logic [3:0][9:0] entry_start;           // running number of line 0
  logic [3:0][8:0] entry_lines;           // complete lines
  logic [3:0]      entry_started;
  logic [3:0]      entry_broken;
  logic [1:0]      head;
  logic [1:0]      count;
  logic [1:0]      rx_offset;
  logic [1:0]      tail;
  logic [1:0]      rx;
  logic            push;
  logic            rx_valid;
  logic            rx_active;

  assign tail = head + count;
  assign rx = head + rx_offset;
  assign rreq_ready = count != 2'(DEPTH);
  assign push = rreq_valid && rreq_ready;
  assign rx_valid = rx_offset < count;

  // A release of the entry being received takes precedence over its beat.
  assign rx_active = rx_valid && !(ring_release && (rx_offset == 2'd0));

  // INPUT REGISTER
  // One beat is held at a time. Ready rises again only after that beat has been
  // classified, so no beat is taken once its reference has ended or broken.
  logic         in_valid;
  logic [127:0] in_data;
  logic [8:0]   in_user;
  logic         in_last;

  // INTAKE POSITION
  logic [9:0] line_count;                 // running number of the line being written
  logic [5:0] in_word;
  logic [2:0] in_bank;                    // in_word % 5
  logic [2:0] in_high;                    // in_word / 5

  // BEAT CLASSIFICATION
  logic sof;
  logic [7:0] tag_expected;
  logic number_field;
  logic tag_ok;
  logic last_ok;
  logic trial;                            // the reference's number is not yet read whole
  logic reject;
  logic confirm;
  logic data_beat;
  logic error_keep;
  logic error_drop;
  logic discard;
  logic free_ok;
  logic write_go;
  logic consume;
  logic rx_error;
  logic rx_start;
  logic line_done;
  logic rx_done;

  assign sof = in_user[0];
  assign last_ok = in_last == (in_word == (entry_wblk[rx] - 6'd1));

  // FRAME NUMBER
  // The memory agent may still hold frames from before any reset and frames that nobody
  // asked for. A reference is the frame with the requested 32-bit number: its tag on the
  // start of frame, and its upper bytes on the second word of line 0 and the first two
  // words of line 1. Those lines are written as usual, and a number byte that differs
  // takes them back and drops the frame as a stale one.
  always_comb begin
    number_field = 1'b0;
    tag_expected = entry_number[rx][7:0];
    if (entry_started[rx] && entry_lines[rx] == 9'd0 && in_word == 6'd1) begin
      number_field = 1'b1;
      tag_expected = entry_number[rx][15:8];
    end else if (entry_started[rx] && entry_lines[rx] == 9'd1 && in_word == 6'd0) begin
      number_field = 1'b1;
      tag_expected = entry_number[rx][23:16];
    end else if (entry_started[rx] && entry_lines[rx] == 9'd1 && in_word == 6'd1) begin
      number_field = 1'b1;
      tag_expected = entry_number[rx][31:24];
    end
  end

  assign tag_ok = in_user[8:1] == tag_expected;

  always_comb begin
    data_beat = 1'b0;
    error_keep = 1'b0;
    error_drop = 1'b0;
    discard = 1'b0;
    reject = 1'b0;
    if (rx_active && in_valid) begin
      if (!entry_started[rx]) begin
        if (sof && tag_ok) begin
          data_beat = last_ok;
          error_drop = !last_ok;
        end else begin
          discard = 1'b1;
        end
      end else if (trial && number_field && !tag_ok) begin
        reject = 1'b1;
      end else if (sof) begin
        // A start of frame inside a reference may begin the next one, so it is kept for another look.
        error_keep = 1'b1;
      end else if (tag_ok && last_ok) begin
        data_beat = 1'b1;
      end else begin
        error_drop = 1'b1;
      end
    end
  end

  // FREEING RULE
  // Line m may be written only when m < K + 32, with K the oldest line still
  // needed: line min(keep, complete lines) of the head reference. The clip to
  // the complete lines matters only for a broken head, whose later rows read
  // nothing, and keeps the next reference from overwriting its own first lines.
  // K falls only when a rejected frame's first line is taken back, and the line count
  // falls to that line in the same cycle, so a value one cycle old is safe.
  logic [8:0] head_keep;
  logic [9:0] head_start;
  logic [9:0] oldest;
  logic [9:0] ahead;
  logic [9:0] ahead_next;
  logic [9:0] line_count_next;
  logic       bank_busy;

  assign head_keep = (ring_keep_from < entry_lines[head]) ? ring_keep_from : entry_lines[head];
  assign head_start = entry_started[head] ? entry_start[head] : line_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest <= '0;
    end else begin
      oldest <= head_start + {1'b0, head_keep};
    end
  end

  assign ahead = line_count - oldest;
  assign free_ok = ahead < 10'd32;
  assign bank_busy = |(ring_rd_en & (5'b00001 << in_bank));

  assign write_go = data_beat && free_ok && !bank_busy;
  assign consume = write_go || error_drop || discard || (reject && !sof);
  assign rx_error = error_keep || error_drop;
  assign rx_start = !entry_started[rx] && (write_go || error_drop);
  assign confirm = trial && number_field && entry_lines[rx] == 9'd1 && in_word == 6'd1 && write_go;
  assign line_done = write_go && in_last;
  assign rx_done = line_done && ((entry_lines[rx] + 9'd1) == entry_hq[rx]);

  // QUEUE UPDATE
  logic [1:0] count_next;
  logic [1:0] rx_offset_next;
  logic       rx_advance;

  assign rx_advance = rx_active && (rx_done || rx_error);
  assign count_next = count + {1'b0, push} - {1'b0, ring_release};

  always_comb begin
    if (ring_release && (rx_offset != 2'd0)) begin
      rx_offset_next = rx_offset - 2'd1 + {1'b0, rx_advance};
    end else if (ring_release) begin
      rx_offset_next = 2'd0;
    end else begin
      rx_offset_next = rx_offset + {1'b0, rx_advance};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_number[tail] <= rreq_number;
      entry_wblk[tail] <= rreq_wblk;
      entry_hq[tail] <= {rreq_hrow, 1'b0};
    end
    if (rx_start) begin
      entry_start[rx] <= line_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      count <= '0;
      rx_offset <= '0;
      entry_started <= '0;
      entry_broken <= '0;
      entry_lines <= '0;
    end else begin
      count <= count_next;
      rx_offset <= rx_offset_next;
      if (ring_release) begin
        head <= head + 2'd1;
      end
      if (push) begin
        entry_started[tail] <= 1'b0;
        entry_broken[tail] <= 1'b0;
        entry_lines[tail] <= '0;
      end
      if (rx_start) begin
        entry_started[rx] <= 1'b1;
      end
      if (rx_error) begin
        entry_broken[rx] <= 1'b1;
      end
      if (line_done) begin
        entry_lines[rx] <= entry_lines[rx] + 9'd1;
      end
      if (reject) begin
        entry_started[rx] <= 1'b0;
        entry_lines[rx] <= '0;
      end
    end
  end

  // The trial ends when the last number byte is written, at a break, at the release of
  // the entry being received, or when a number byte differs.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trial <= 1'b0;
    end else if (rx_start && !error_drop) begin
      trial <= 1'b1;
    end else if (confirm || rx_error || reject || (ring_release && (rx_offset == 2'd0))) begin
      trial <= 1'b0;
    end
  end

  // INTAKE POSITION UPDATE
  // A broken line's words are left behind and its running number is reused, and so are
  // the lines of a rejected frame.
  logic restart;

  assign restart = rx_error || line_done || reject || (ring_release && (rx_offset == 2'd0));
  assign line_count_next = reject ? entry_start[rx] : line_count + {9'd0, line_done};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_count <= '0;
      in_word <= '0;
      in_bank <= '0;
      in_high <= '0;
    end else begin
      line_count <= line_count_next;
      if (restart) begin
        in_word <= '0;
        in_bank <= '0;
        in_high <= '0;
      end else if (write_go) begin
        in_word <= in_word + 6'd1;
        if (in_bank == 3'd4) begin
          in_bank <= '0;
          in_high <= in_high + 3'd1;
        end else begin
          in_bank <= in_bank + 3'd1;
        end
      end
    end
  end

  // INPUT REGISTER UPDATE
  // Ready also waits for the freeing rule, checked against the line count that
  // the next beat would use.
  logic in_valid_next;
  logic free_next;

  assign in_valid_next = (in_valid && !consume) || (ref_tvalid && ref_tready);
  assign ahead_next = line_count_next - oldest;
  assign free_next = ahead_next < 10'd32;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      ref_tready <= 1'b0;
    end else begin
      in_valid <= in_valid_next;
      ref_tready <= (rx_offset_next < count_next) && !in_valid_next && free_next;
    end
  end

  always_ff @(posedge clk) begin
    if (ref_tvalid && ref_tready) begin
      in_data <= ref_tdata;
      in_user <= ref_tuser;
      in_last <= ref_tlast;
    end
  end

  // HEAD STATUS
  assign ring_head_valid = count != 2'd0;
  assign ring_head_lines = entry_lines[head];
  assign ring_head_broken = entry_broken[head];
  assign ring_head_base = head_start[4:0];

  // REFERENCE ERROR EVENT
  // Held for two core cycles so that one control edge samples it.
  logic error_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_seen <= 1'b0;
      ev_ref_err <= 1'b0;
    end else begin
      error_seen <= rx_error;
      ev_ref_err <= rx_error || error_seen;
    end
  end

  // BANK PORTS
  // A bank read by the search this cycle is not written; the write waits.
  logic [4:0]        bank_ce;
  logic [4:0]        bank_we;
  logic [4:0][7:0]   bank_addr;
  logic [4:0][127:0] bank_rdata;

  always_comb begin
    for (int b = 0; b < 5; b++) begin
      bank_we[b] = write_go && (in_bank == 3'(b));
      bank_ce[b] = ring_rd_en[b] || bank_we[b];
      bank_addr[b] = ring_rd_en[b] ? ring_rd_addr[b] : {line_count[4:0], in_high};
    end
  end

  pau_sram_sp u_bank0 (
    .clk  (clk),
    .ce   (bank_ce[0]),
    .we   (bank_we[0]),
    .addr (bank_addr[0]),
    .wdata(in_data),
    .rdata(bank_rdata[0])
  );

  pau_sram_sp u_bank1 (
    .clk  (clk),
    .ce   (bank_ce[1]),
    .we   (bank_we[1]),
    .addr (bank_addr[1]),
    .wdata(in_data),
    .rdata(bank_rdata[1])
  );

  pau_sram_sp u_bank2 (
    .clk  (clk),
    .ce   (bank_ce[2]),
    .we   (bank_we[2]),
    .addr (bank_addr[2]),
    .wdata(in_data),
    .rdata(bank_rdata[2])
  );

  pau_sram_sp u_bank3 (
    .clk  (clk),
    .ce   (bank_ce[3]),
    .we   (bank_we[3]),
    .addr (bank_addr[3]),
    .wdata(in_data),
    .rdata(bank_rdata[3])
  );

  pau_sram_sp u_bank4 (
    .clk  (clk),
    .ce   (bank_ce[4]),
    .we   (bank_we[4]),
    .addr (bank_addr[4]),
    .wdata(in_data),
    .rdata(bank_rdata[4])
  );

  // BANK OUTPUT REGISTERS
  // No enable is needed: the macro output in cycle n+1 always comes from the
  // read at cycle n, so the register holds that word at n+2.
  always_ff @(posedge clk) begin
    ring_rd_q <= bank_rdata;
  end

endmodule
