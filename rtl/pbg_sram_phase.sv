// Coarse-delay storage of the phase sample pairs in a 256x34 memory.
module pbg_sram_phase (
  input  logic        clk,
  input  logic        scan_en,    // holds the memory idle while the chains shift
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [33:0] wd_in,
  output logic [33:0] rd_out
);

  fakeram7_256x34 u_macro (
    .clk     (clk),
    .ce_in   (ce_in & ~scan_en),
    .we_in   (we_in & ~scan_en),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule
