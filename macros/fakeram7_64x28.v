// Behavioural model of the 64x28 single-port memory macro.
module fakeram7_64x28 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [5:0]  addr_in,
  input  wire [27:0] wd_in,
  output reg  [27:0] rd_out
);

  reg [27:0] memory [0:63];

  // The kit gives no read data behaviour beyond the read edge, so read data is unknown after
  // every other edge, a write included. A two-state simulator sees a changed word instead, so
  // a design that uses read data after that edge fails in either.
  always @(posedge clk)
    if (ce_in && !we_in)
      rd_out <= memory[addr_in];
    else
      rd_out <= {rd_out[26:0], ~rd_out[27]} ^ {28{1'bx}};

  always @(posedge clk)
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;

endmodule
