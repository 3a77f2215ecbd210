// Behavioural model of the 256x34 single-port memory macro.
module fakeram7_256x34 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [33:0] wd_in,
  output reg  [33:0] rd_out
);

  reg [33:0] memory [0:255];

  // The kit gives no read data behaviour beyond the read edge, so read data is unknown after
  // every other edge, a write included. A two-state simulator sees a changed word instead, so
  // a design that uses read data after that edge fails in either.
  always @(posedge clk)
    if (ce_in && !we_in)
      rd_out <= memory[addr_in];
    else
      rd_out <= {rd_out[32:0], ~rd_out[33]} ^ {34{1'bx}};

  always @(posedge clk)
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;

endmodule
