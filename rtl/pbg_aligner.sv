// Fine shift and envelope gating of the carrier, and the lane register with its blanking.
module pbg_aligner (
  input  logic        clk_tx,
  input  logic        clk,
  input  logic        rst,
  input  logic        active,
  input  logic        slot,
  input  logic        restart,
  input  logic [4:0]  fine,
  input  logic [31:0] carrier,        // C(t)
  input  logic [31:0] carrier_prev,   // C(t-1)
  input  logic [1:0]  bits,           // m1(t), m0(t)
  output logic [31:0] lane_q
);

  logic [4:0]  fine_q;
  logic [63:0] window;
  logic [31:0] gated;
  logic        waiting_q;
  logic [3:0]  blank_q;

  // FINE SHIFT AND GATING
  always_ff @(posedge clk)
    fine_q <= fine;

  assign window = {carrier, carrier_prev} << fine_q;
  assign gated = window[63:32] & {{16{bits[1]}}, {16{bits[0]}}};

  // LANE BLANKING
  // A disabled chain waits for its restart slot, and the lane stays zero for 15 more edges, up to
  // the first lane word of the restarted history.
  always_ff @(posedge clk_tx)
    if (rst || !active) begin
      waiting_q <= 1'b1;
      blank_q <= 4'd0;
    end else if (slot && restart) begin
      waiting_q <= 1'b0;
      blank_q <= 4'd15;
    end else if (blank_q != 4'd0) begin
      blank_q <= blank_q - 4'd1;
    end

  // LANE REGISTER
  always_ff @(posedge clk_tx)
    if (!rst && active && !waiting_q && blank_q == 4'd0)
      lane_q <= gated;
    else
      lane_q <= 32'd0;

endmodule
