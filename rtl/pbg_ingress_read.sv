// FIFO read register, parity check and slot flags of one chain.
module pbg_ingress_read (
  input  logic        clk,
  input  logic        rst,
  input  logic        slot,
  input  logic        fifo_ren,
  input  logic        restart,
  output logic        fifo_read,
  input  logic [63:0] fifo_rdata,
  output logic        pair_write,    // the pair is written to the delay memories at the next edge
  output logic        pair_valid,    // a FIFO beat, not a zero pair
  output logic        pair_restart,
  output logic [61:0] pair,          // {s1, s0}
  output logic        parity_err
);

  logic        slot_q;
  logic        beat_q;
  logic        restart_q;
  logic [63:0] data_q;
  logic        parity_bad;

  assign fifo_read = slot & fifo_ren;

  // READ REGISTER
  always_ff @(posedge clk)
    data_q <= fifo_rdata;

  assign pair = {data_q[62:32], data_q[30:0]};
  assign parity_bad = (^data_q[31:0]) | (^data_q[63:32]);

  // SLOT FLAGS
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_q <= 1'b0;
      beat_q <= 1'b0;
      restart_q <= 1'b0;
      pair_write <= 1'b0;
      pair_valid <= 1'b0;
      pair_restart <= 1'b0;
      parity_err <= 1'b0;
    end else begin
      slot_q <= slot;
      beat_q <= fifo_read;
      restart_q <= slot & restart;
      pair_write <= slot_q;
      pair_valid <= beat_q;
      pair_restart <= restart_q;
      parity_err <= pair_valid & parity_bad;
    end
  end

endmodule
