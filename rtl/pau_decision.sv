// Change and static flags, history, quantizer offsets and records for each search result.
module pau_decision
  import pau_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        res_valid,
  input  result_t     res_data,
  input  snapshot_t   frm_snap,
  input  logic [7:0]  frm_tag,
  input  logic        frm_has_ref,

  input  logic        act_valid,
  output logic        act_ready,
  input  logic [15:0] act_var,

  output logic        recq_valid,
  output logic [63:0] recq_data,
  output logic        recq_last,

  output logic        dec_idle,
  output logic        ev_frame_done,
  output logic        ev_scene,
  output logic [15:0] st_frame_count,
  output logic [11:0] st_scene_count
);

  // SEQUENCE
  typedef enum logic [6:0] {
    ST_IDLE  = 7'b000_0001,
    ST_VAR   = 7'b000_0010,
    ST_INDEX = 7'b000_0100,
    ST_READ  = 7'b000_1000,
    ST_BYTE  = 7'b001_0000,
    ST_RULE  = 7'b010_0000,
    ST_WRITE = 7'b100_0000
  } block_state_t;

  block_state_t state;
  logic         closing;              // frame record in this cycle

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state   <= ST_IDLE;
      closing <= 1'b0;
    end else begin
      closing <= 1'b0;
      case (state)
        ST_IDLE: begin
          if (res_valid) begin
            if (res_data.close)
              closing <= 1'b1;
            else
              state <= ST_VAR;
          end
        end
        ST_VAR: begin
          if (act_valid)
            state <= ST_INDEX;
        end
        ST_INDEX: state <= ST_READ;
        ST_READ:  state <= ST_BYTE;
        ST_BYTE:  state <= ST_RULE;
        ST_RULE:  state <= ST_WRITE;
        ST_WRITE: state <= ST_IDLE;
        default:  state <= ST_IDLE;
      endcase
    end
  end

  assign dec_idle  = (state == ST_IDLE) & !closing;
  assign act_ready = (state == ST_VAR);

  // RESULT REGISTER
  logic    clk_res;
  result_t res;

  pau_clock_gate u_cg_res (
    .clk    (clk),
    .en     (res_valid | !rst_n),
    .test_en(scan_en),
    .gclk   (clk_res)
  );

  always_ff @(posedge clk_res) begin
    if (!rst_n)
      res <= '0;
    else
      res <= res_data;
  end

  // HISTORY ADDRESS AND THRESHOLDS
  // The variance is taken in the first cycle after the result, which keeps the activity FIFO
  // from filling when the next block is loaded. The block index by*BW + bx takes two cycles.
  logic [10:0] row_base;              // by * wblk
  logic [7:0]  hist_addr;
  logic [3:0]  hist_lane;             // byte within the history word
  logic [11:0] block_index;
  logic        change;
  logic        static_now;

  assign block_index = {row_base, 1'b0} + 12'(res.bx);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_base   <= '0;
      hist_addr  <= '0;
      hist_lane  <= '0;
      change     <= 1'b0;
      static_now <= 1'b0;
    end else begin
      if (state == ST_VAR) begin
        row_base   <= 11'(res.by) * 11'(frm_snap.wblk);
        change     <= res.no_ref | (res.best_sad > frm_snap.change_thr);
        static_now <= !res.no_ref & (res.zero_sad <= frm_snap.static_thr);
      end
      if (state == ST_INDEX) begin
        hist_addr <= block_index[11:4];
        hist_lane <= block_index[3:0];
      end
    end
  end

  // VARIANCE AND CLASS
  logic        clk_var;
  logic [15:0] variance;
  logic [1:0]  var_class;

  pau_clock_gate u_cg_var (
    .clk    (clk),
    .en     (act_ready | !rst_n),
    .test_en(scan_en),
    .gclk   (clk_var)
  );

  always_ff @(posedge clk_var) begin
    if (!rst_n) begin
      variance  <= '0;
      var_class <= '0;
    end else begin
      variance <= act_var;
      if (act_var < frm_snap.var_thr0)
        var_class <= 2'd0;
      else if (act_var < frm_snap.var_thr1)
        var_class <= 2'd1;
      else if (act_var < frm_snap.var_thr2)
        var_class <= 2'd2;
      else
        var_class <= 2'd3;
    end
  end

  // HISTORY MEMORY
  // The word read in ST_READ stays on the macro output until the write, which merges one byte into it.
  logic         hist_ce;
  logic         hist_we;
  logic [127:0] hist_rdata;
  logic [127:0] hist_wdata;
  logic [7:0]   hist_new;             // {change, static count}

  assign hist_ce = (state == ST_READ) | (state == ST_WRITE);
  assign hist_we = (state == ST_WRITE);

  always_comb begin
    for (int b = 0; b < 16; b++)
      hist_wdata[8*b +: 8] = (hist_lane == 4'(b)) ? hist_new : hist_rdata[8*b +: 8];
  end

  pau_sram_sp u_hist (
    .clk  (clk),
    .ce   (hist_ce),
    .we   (hist_we),
    .addr (hist_addr),
    .wdata(hist_wdata),
    .rdata(hist_rdata)
  );

  // RULES
  // The first frame after a reset or a geometry change has no reference, and its history reads as zero.
  logic [7:0] hist_old;
  logic [6:0] count_step;
  logic [6:0] count_new;
  logic       static_next;
  logic       static_flag;
  logic [4:0] qindex;

  assign count_step  = (hist_old[6:0] == 7'd127) ? 7'd127 : hist_old[6:0] + 7'd1;
  assign count_new   = static_now ? count_step : 7'd0;
  assign static_next = static_now & (count_new >= frm_snap.static_frames);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist_old    <= '0;
      hist_new    <= '0;
      static_flag <= 1'b0;
      qindex      <= '0;
    end else begin
      if (state == ST_BYTE)
        hist_old <= frm_has_ref ? hist_rdata[8*hist_lane +: 8] : 8'd0;
      if (state == ST_RULE) begin
        hist_new    <= {change, count_new};
        static_flag <= static_next;
        qindex      <= {static_next, change, hist_old[7], var_class};
      end
    end
  end

  // FRAME COUNTS
  logic [11:0] scene_count;
  logic [11:0] block_count;
  logic        scene_flag;

  assign scene_flag = (scene_count >= frm_snap.scene_thr);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scene_count    <= '0;
      block_count    <= '0;
      st_scene_count <= '0;
      st_frame_count <= '0;
    end else if (state == ST_WRITE) begin
      scene_count <= scene_count + 12'(change);
      block_count <= block_count + 12'd1;
    end else if (closing) begin
      scene_count    <= '0;
      block_count    <= '0;
      st_scene_count <= scene_count;
      st_frame_count <= st_frame_count + 16'd1;
    end
  end

  // RECORDS
  // The record is formed from registers in its last cycle and stored by the record FIFO.
  logic [3:0] qoffset;

  assign qoffset    = frm_snap.qtable[4*qindex +: 4];
  assign recq_valid = (state == ST_WRITE) | closing;
  assign recq_last  = closing;

  always_comb begin
    if (closing)
      recq_data = {REC_FRAME, frm_tag, res.short_frame, !frm_has_ref, res.ref_lost, scene_flag,
                   scene_count, block_count, 26'd0};
    else
      recq_data = {REC_BLOCK, res.bx, res.by, res.best_sad, res.best_dx, res.best_dy, variance,
                   qoffset, res.no_ref, static_flag, change};
  end

  // EVENTS
  // Each event is held for two core cycles so that exactly one control clock edge samples it.
  logic event_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_hold    <= 1'b0;
      ev_frame_done <= 1'b0;
      ev_scene      <= 1'b0;
    end else begin
      event_hold    <= closing;
      ev_frame_done <= closing | event_hold;
      ev_scene      <= (closing & scene_flag) | (event_hold & ev_scene);
    end
  end

  // A result may arrive only while the unit is idle.
  result_overrun: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                                   res_valid |-> dec_idle);

endmodule
