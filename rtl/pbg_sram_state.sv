// Radio-state table of one chain, 64 entries of 28 bits.
module pbg_sram_state (
  input  logic        clk,
  input  logic        scan_en,    // holds the memory idle while the chains shift
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [27:0] wd_in,
  output logic [27:0] rd_out
);

  fakeram7_64x28 u_macro (
    .clk     (clk),
    .ce_in   (ce_in & ~scan_en),
    .we_in   (we_in & ~scan_en),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule
