// Ingress port registers, sample parity and the shared FIFO write side on clk_bb.
module pbg_ingress (
  input  logic         clk_bb,
  input  logic         rst,                 // clk_bb reset
  input  logic         running,             // cleared at once by rst_bb_n
  input  logic         tx_rst_n,            // clk_tx reset input
  input  logic         tx_running,          // clk_tx, the clk_tx side is out of reset
  input  logic         in_valid,
  input  logic [247:0] in_data,
  output logic         in_ready,
  input  logic [6:0]   read_pointer_gray,   // clk_tx
  output logic [6:0]   write_pointer_gray,
  output logic         flush,               // write side is flushed
  output logic         fifo_write,
  output logic [5:0]   fifo_address,
  output logic [255:0] fifo_data            // {par1, s1, par0, s0} for each chain
);

  // SYNCHRONIZERS
  // The clk_tx reset input clears one copy of the running flag at once, so in_ready falls even while
  // clk_tx is stopped. The write side is flushed from a plain copy, so that no flop or FIFO enable
  // sees the reset input between clk_bb edges.
  logic       tx_running_sync;
  logic       tx_running_flush;
  logic [6:0] read_pointer_sync;

  pbg_sync_clear u_sync_tx_running (
    .clk     (clk_bb),
    .clear_n (tx_rst_n),
    .d       (tx_running),
    .q       (tx_running_sync)
  );

  pbg_sync #(.WIDTH(1)) u_sync_tx_flush (
    .clk (clk_bb),
    .d   (tx_running),
    .q   (tx_running_flush)
  );

  pbg_sync #(.WIDTH(7)) u_sync_read_pointer (
    .clk (clk_bb),
    .d   (read_pointer_gray),
    .q   (read_pointer_sync)
  );

  // PORT REGISTERS
  logic         flush_now;
  logic         flush_q;
  logic         ready_q;
  logic         accept_q;
  logic [247:0] data_q;

  assign flush_now = rst | ~tx_running_flush;

  always_ff @(posedge clk_bb) begin
    if (flush_now) begin
      accept_q <= 1'b0;
    end else begin
      accept_q <= in_valid & ready_q;
    end
  end

  always_ff @(posedge clk_bb) begin
    data_q <= in_data;
  end

  // PARITY
  for (genvar chain = 0; chain < 4; chain++) begin : g_chain
    logic [30:0] early;
    logic [30:0] late;

    assign early = data_q[62*chain +: 31];
    assign late  = data_q[62*chain+31 +: 31];

    assign fifo_data[64*chain +: 64] = {^late, late, ^early, early};
  end

  // WRITE POINTER
  logic [6:0] write_pointer_q;
  logic [6:0] write_gray_q;
  logic [6:0] write_pointer_next;

  assign write_pointer_next = write_pointer_q + 7'd1;

  always_ff @(posedge clk_bb) begin
    if (flush_now) begin
      write_pointer_q <= '0;
      write_gray_q    <= '0;
    end else if (accept_q) begin
      write_pointer_q <= write_pointer_next;
      write_gray_q    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  assign fifo_write         = accept_q & ~flush_now;
  assign fifo_address       = write_pointer_q[5:0];
  assign write_pointer_gray = write_gray_q;

  // FULL AND READY
  // The beat that the present in_ready may still admit is counted as taken,
  // so in_ready comes straight from a register and never overfills the FIFO.
  logic [6:0] read_pointer;
  logic [6:0] occupancy;

  for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_read_pointer
    assign read_pointer[bit_index] = ^read_pointer_sync[6:bit_index];
  end

  assign occupancy = write_pointer_q + {6'd0, accept_q} + {6'd0, ready_q} - read_pointer;

  always_ff @(posedge clk_bb) begin
    flush_q <= flush_now;
  end

  always_ff @(posedge clk_bb) begin
    if (flush_now || flush_q) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= occupancy < 7'd64;
    end
  end

  // Both running flags fall at once with their reset input, so no beat is handshaken at a clk_bb
  // edge while either side is in reset.
  assign in_ready = ready_q & tx_running_sync & running;
  assign flush    = flush_q;

endmodule
