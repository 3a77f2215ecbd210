// Behavioural model of the 128x64 single-port SRAM macro.
module fakeram7_128x64 (
  rd_out,
  clk,
  ce_in,
  we_in,
  addr_in,
  wd_in
);

  output reg [63:0] rd_out;
  input         clk;
  input         ce_in;
  input         we_in;
  input  [6:0] addr_in;
  input  [63:0] wd_in;

  reg [63:0] memory [0:127];

  // Read data changes only at a read edge and holds otherwise
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
