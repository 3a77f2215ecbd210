// Ingress FIFO storage of one chain in a 64x64 two-clock register file.
module pbg_sram_fifo (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        scan_en,     // holds the memory idle while the chains shift
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [5:0]  waddr_in,
  input  logic [5:0]  raddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  fakeregfile_64x64 u_macro (
    .wclk      (wclk),
    .rclk      (rclk),
    .wen_in    (wen_in & ~scan_en),
    .ren_in    (ren_in & ~scan_en),
    .waddr_in  (waddr_in),
    .raddr_in  (raddr_in),
    .wdata_in  (wdata_in),
    .wmask_in  (wmask_in),
    .rdata_out (rdata_out)
  );

endmodule
