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

  localparam int PTR_BITS = 3;        // log2 of REC_DEPTH

  // POINTERS
  // Pointers carry one extra bit so that a full FIFO differs from an empty one.
  logic [PTR_BITS:0] write_ptr;
  logic [PTR_BITS:0] read_ptr;
  logic              fifo_empty;
  logic              fifo_full;
  logic              out_load;

  assign fifo_empty = (write_ptr == read_ptr);
  assign fifo_full  = (write_ptr == {~read_ptr[PTR_BITS], read_ptr[PTR_BITS-1:0]});
  assign out_load   = !fifo_empty & (!rec_tvalid | rec_tready);
  assign rec_pop    = rec_tvalid & rec_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      if (recq_valid)
        write_ptr <= write_ptr + 1'b1;
      if (out_load)
        read_ptr <= read_ptr + 1'b1;
    end
  end

  // STORAGE
  logic [REC_DEPTH-1:0][64:0] entry;  // {last, data}

  for (genvar i = 0; i < REC_DEPTH; i++) begin : g_entry
    logic        clk_entry;
    logic [64:0] value;

    pau_clock_gate u_cg_entry (
      .clk    (clk),
      .en     ((recq_valid & (write_ptr[PTR_BITS-1:0] == PTR_BITS'(i))) | !rst_n),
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
  logic clk_out;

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
      {rec_tlast, rec_tdata} <= entry[read_ptr[PTR_BITS-1:0]];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      rec_tvalid <= 1'b0;
    else
      rec_tvalid <= out_load | (rec_tvalid & !rec_tready);
  end

  // Credits in the search bound the records in flight, so a push never meets a full FIFO.
  fifo_overflow: assert property (@(posedge clk) disable iff (!rst_n)
                                  recq_valid |-> !fifo_full);

endmodule
