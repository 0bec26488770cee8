// Record FIFO and the registered record stream port.
module pau_rec_out
  import pau_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        recq_valid,
  input  logic [63:0] recq_data,
  input  logic        recq_last,

  output logic [63:0] rec_tdata,
  output logic        rec_tvalid,
  input  logic        rec_tready,
  output logic        rec_tlast,
  output logic        rec_pop
);

  // The port register holds one record, so the storage needs one entry less than the credits.
  localparam int SLOTS = REC_DEPTH - 1;

  // POINTERS
  logic [2:0] write_slot;
  logic [2:0] read_slot;
  logic [2:0] stored;
  logic       out_load;

  assign out_load = (stored != 3'd0) & (!rec_tvalid | rec_tready);
  assign rec_pop  = rec_tvalid & rec_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot  <= '0;
      stored     <= '0;
    end else begin
      if (recq_valid)
        write_slot <= (write_slot == 3'(SLOTS - 1)) ? 3'd0 : write_slot + 3'd1;
      if (out_load)
        read_slot <= (read_slot == 3'(SLOTS - 1)) ? 3'd0 : read_slot + 3'd1;
      stored <= stored + 3'(recq_valid) - 3'(out_load);
    end
  end

  // STORAGE
  logic [SLOTS-1:0][64:0] entry;      // {last, data}

  for (genvar i = 0; i < SLOTS; i++) begin : g_entry
    logic        clk_entry;
    logic [64:0] value;

    pau_clock_gate u_cg_entry (
      .clk    (clk),
      .en     ((recq_valid & (write_slot == 3'(i))) | !rst_n),
      .test_en(scan_en),
      .gclk   (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      if (!rst_n)
        value <= '0;
      else
        value <= {recq_last, recq_data};
    end

    assign entry[i] = value;
  end

  // PORT REGISTERS
  logic        clk_out;
  logic [64:0] head;

  always_comb begin
    head = entry[0];
    for (int i = 1; i < SLOTS; i++)
      if (read_slot == 3'(i))
        head = entry[i];
  end

  pau_clock_gate u_cg_out (
    .clk    (clk),
    .en     (out_load | !rst_n),
    .test_en(scan_en),
    .gclk   (clk_out)
  );

  always_ff @(posedge clk_out) begin
    if (!rst_n)
      {rec_tlast, rec_tdata} <= '0;
    else
      {rec_tlast, rec_tdata} <= head;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      rec_tvalid <= 1'b0;
    else
      rec_tvalid <= out_load | (rec_tvalid & !rec_tready);
  end

  // Credits in the search bound the records in flight, so a push never meets a full FIFO.
  fifo_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                                  recq_valid |-> (stored != 3'(SLOTS)) || out_load);

endmodule
