// Behavioural model of the 64x64 two-clock register file macro.
module fakeregfile_64x64 (
  input  wire        wclk,
  input  wire        rclk,
  input  wire        wen_in,
  input  wire        ren_in,
  input  wire [5:0]  waddr_in,
  input  wire [5:0]  raddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] memory [0:63];

  // WRITE PORT
  always @(posedge wclk)
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  // READ PORT
  // A write to the same address at the same edge is not seen: the read returns the old word.
  // Read data is unknown after every read clock edge without a read, and a changed word in a
  // two-state simulator.
  always @(posedge rclk)
    if (ren_in)
      rdata_out <= memory[raddr_in];
    else
      rdata_out <= {rdata_out[62:0], ~rdata_out[63]} ^ {64{1'bx}};

endmodule
