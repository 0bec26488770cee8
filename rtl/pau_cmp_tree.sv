// Compare tree: lowest masked lane SAD, running best over passes and the block result.
module pau_cmp_tree #(
  parameter int LANES = pau_pkg::LANES
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // LANES
  input  logic [LANES-1:0][13:0]  lane_acc,
  input  logic                    tree_load,       // accumulators hold a pass's SADs

  // PASS INFO
  input  logic [LANES-1:0]        pass_mask,
  input  logic                    pass_ref,
  input  logic                    pass_first,
  input  logic                    pass_last,
  input  logic                    pass_zero,
  input  logic [10:0]             pass_base_idx,
  input  logic [6:0]              pass_dx,         // dx0 + 32
  input  logic [4:0]              pass_dy,         // dy + 8
  input  logic [6:0]              pass_bx,
  input  logic [5:0]              pass_by,

  // FRAME CLOSE
  input  logic                    close_valid,
  input  logic                    close_short,
  input  logic                    close_ref_lost,
  input  logic                    close_no_ref,

  // RUNNING BEST
  output logic                    best_strobe,
  output logic [13:0]             best_sad,
  output logic [10:0]             best_idx,

  // RESULT
  output logic                    res_valid,
  output pau_pkg::result_t                 res_data
);

  localparam int GROUPS = (LANES + 3) / 4;
  localparam int ZERO_LANE = 32 - (32 / LANES) * LANES;

  // Masked lanes read as the largest 14-bit value, above any real SAD (at most 16,320).
  localparam logic [13:0] MASKED = 14'h3fff;

  // FIRST HALF: MINIMUM OF EACH GROUP OF FOUR
  logic [4*GROUPS-1:0][13:0] candidate;
  logic [GROUPS-1:0][13:0]   group_sad;
  logic [GROUPS-1:0][1:0]    group_pick;

  always_comb begin
    candidate = {(4 * GROUPS){MASKED}};
    for (int j = 0; j < LANES; j++) begin
      if (pass_mask[j]) begin
        candidate[j] = lane_acc[j];
      end
    end
  end

  // Every pair is compared at once, and a lane wins when no lower lane is at or
  // below it and no higher lane is strictly below it.
  logic [3:0] group_wins;
  logic       group_lower;

  always_comb begin
    group_sad = '0;
    group_pick = '0;
    group_wins = '0;
    group_lower = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      group_wins = 4'b1111;
      for (int i = 0; i < 4; i++) begin
        for (int k = i + 1; k < 4; k++) begin
          group_lower = candidate[4*g + k] < candidate[4*g + i];
          group_wins[i] = group_wins[i] & !group_lower;
          group_wins[k] = group_wins[k] & group_lower;
        end
      end
      for (int i = 0; i < 4; i++) begin
        group_sad[g] = group_sad[g] | (candidate[4*g + i] & {14{group_wins[i]}});
        group_pick[g] = group_pick[g] | (2'(i) & {2{group_wins[i]}});
      end
    end
  end

  logic [GROUPS-1:0][13:0] group_sad_q;
  logic [GROUPS-1:0][1:0]  group_pick_q;
  logic                    half_load;
  logic                    half_ref;
  logic                    half_first;
  logic                    half_last;
  logic [10:0]             half_base_idx;
  logic [6:0]              half_dx;
  logic [4:0]              half_dy;
  logic [6:0]              half_bx;
  logic [5:0]              half_by;
  logic [13:0]             zero_sad;

  always_ff @(posedge clk) begin
    if (tree_load) begin
      group_sad_q <= group_sad;
      group_pick_q <= group_pick;
      half_ref <= pass_ref;
      half_first <= pass_first;
      half_last <= pass_last;
      half_base_idx <= pass_base_idx;
      half_dx <= pass_dx;
      half_dy <= pass_dy;
      half_bx <= pass_bx;
      half_by <= pass_by;
    end
    if (tree_load && pass_zero) begin
      zero_sad <= lane_acc[ZERO_LANE];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_load <= 1'b0;
    end else begin
      half_load <= tree_load;
    end
  end

  // SECOND HALF: MINIMUM OVER THE GROUPS
  logic [13:0] pass_sad;
  logic [4:0]  pass_lane;

  logic [GROUPS-1:0] pass_wins;
  logic              pass_lower;

  always_comb begin
    pass_wins = '1;
    pass_lower = 1'b0;
    for (int i = 0; i < GROUPS; i++) begin
      for (int k = i + 1; k < GROUPS; k++) begin
        pass_lower = group_sad_q[k] < group_sad_q[i];
        pass_wins[i] = pass_wins[i] & !pass_lower;
        pass_wins[k] = pass_wins[k] & pass_lower;
      end
    end
    pass_sad = '0;
    pass_lane = '0;
    for (int i = 0; i < GROUPS; i++) begin
      pass_sad = pass_sad | (group_sad_q[i] & {14{pass_wins[i]}});
      pass_lane = pass_lane | ({3'(i), group_pick_q[i]} & {5{pass_wins[i]}});
    end
  end

  logic [13:0] pass_sad_q;
  logic [4:0]  pass_lane_q;
  logic        pass_load;

  always_ff @(posedge clk) begin
    if (half_load) begin
      pass_sad_q <= pass_sad;
      pass_lane_q <= pass_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_load <= 1'b0;
    end else begin
      pass_load <= half_load;
    end
  end

  // RUNNING BEST
  // The first pass of a block loads the best register unconditionally, later
  // passes replace it only with a strictly lower SAD.
  logic        better;
  logic [13:0] next_sad;
  logic [10:0] next_idx;
  logic [6:0]  next_dx;
  logic [4:0]  next_dy;
  logic [6:0]  best_dx;
  logic [4:0]  best_dy;

  assign better = half_first || (pass_sad_q < best_sad);
  assign next_sad = better ? pass_sad_q : best_sad;
  assign next_idx = better ? (half_base_idx + {6'b000000, pass_lane_q}) : best_idx;
  assign next_dx = better ? (half_dx + {2'b00, pass_lane_q}) : best_dx;
  assign next_dy = better ? half_dy : best_dy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_strobe <= 1'b0;
      best_sad <= '0;
      best_idx <= '0;
      best_dx <= '0;
      best_dy <= '0;
    end else begin
      best_strobe <= pass_load && half_ref;
      if (pass_load && half_ref) begin
        best_sad <= next_sad;
        best_idx <= next_idx;
        best_dx <= next_dx;
        best_dy <= next_dy;
      end
    end
  end

  // BLOCK AND CLOSE RESULTS
  // A block searched without a reference reports SAD 0 at dx = dy = 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data <= '0;
    end else begin
      res_valid <= (pass_load && half_last) || close_valid;
      if (close_valid) begin
        res_data <= '0;
        res_data.close <= 1'b1;
        res_data.no_ref <= close_no_ref;
        res_data.short_frame <= close_short;
        res_data.ref_lost <= close_ref_lost;
      end else if (pass_load && half_last) begin
        res_data.close <= 1'b0;
        res_data.bx <= half_bx;
        res_data.by <= half_by;
        res_data.best_sad <= half_ref ? next_sad : 14'd0;
        res_data.best_dx <= half_ref ? next_dx : 7'd32;
        res_data.best_dy <= half_ref ? next_dy : 5'd8;
        res_data.zero_sad <= half_ref ? zero_sad : 14'd0;
        res_data.no_ref <= !half_ref;
        res_data.short_frame <= 1'b0;
        res_data.ref_lost <= 1'b0;
      end
    end
  end

endmodule
