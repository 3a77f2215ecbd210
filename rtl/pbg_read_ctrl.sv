// FIFO read control: slot cadence, stream start and end, underflow and restarts.
module pbg_read_ctrl (
  input  logic       clk,
  input  logic       rst,
  input  logic       slot,                 // high in the cycle before a slot edge
  input  logic       flush,                // write side flushed, synchronized
  input  logic [6:0] write_pointer_sync,   // Gray, synchronized
  input  logic [5:0] start_level,
  input  logic       enable_load,
  input  logic [3:0] enable_value,
  input  logic [3:0] chain_active,
  output logic       fifo_read,
  output logic [5:0] fifo_address,
  output logic [3:0] restart,
  output logic [6:0] read_pointer_gray,
  output logic       running,
  output logic       underflow,            // pulse
  output logic       stream_start,         // pulse, one edge before r0
  output logic       busy
);

  // WRITE POINTER
  // Decoded into a register, one stage behind the flush flag, so that a flush
  // is always seen no later than the pointer it resets.
  logic [6:0] write_pointer;
  logic [6:0] write_pointer_q;

  for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_write_pointer
    assign write_pointer[bit_index] = ^write_pointer_sync[6:bit_index];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer_q <= '0;
    end else begin
      write_pointer_q <= write_pointer;
    end
  end

  // SLOT DECISION
  // Each slot is decided at the edge before it. The read pointer moves only
  // at those edges, so the level is compared in the cycle between them and
  // the decision takes registered flags.
  logic [6:0] read_pointer_q;
  logic [6:0] read_gray_q;
  logic       running_q;
  logic       ending_q;            // a stream ended, restart at the next slot
  logic [3:0] rise_q;
  logic [6:0] level;
  logic [6:0] threshold;
  logic       available_q;         // at least one beat
  logic       startable_q;         // at least max(START_LEVEL, 1) beats
  logic [3:0] enabled_next;
  logic [3:0] rise;
  logic       decide;
  logic       ending;
  logic       start;
  logic       read;
  logic [6:0] read_pointer_next;

  assign level        = write_pointer_q - read_pointer_q;
  assign threshold    = (start_level == 6'd0) ? 7'd1 : {1'b0, start_level};
  assign enabled_next = enable_load ? enable_value : chain_active;
  assign rise         = {4{enable_load}} & enable_value & ~chain_active;

  assign decide    = ~slot & ~rst;
  assign ending    = flush & running_q;
  assign start     = decide & ~flush & ~running_q & (enabled_next != 4'd0) & startable_q;
  assign read      = decide & ~flush & (running_q | start) & available_q;
  assign underflow = decide & ~flush & running_q & ~available_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      available_q <= 1'b0;
      startable_q <= 1'b0;
    end else begin
      available_q <= level != 7'd0;
      startable_q <= level >= threshold;
    end
  end

  assign read_pointer_next = read_pointer_q + 7'd1;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      read_pointer_q <= '0;
    end else if (read) begin
      read_pointer_q <= read_pointer_next;
    end
  end

  // The write side sees an entry freed only from the slot edge at which the macro reads it, so a
  // clk_tx stop between the decide and slot edges cannot let the entry be written over unread.
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      read_gray_q <= '0;
    end else begin
      read_gray_q <= read_pointer_q ^ (read_pointer_q >> 1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      running_q <= 1'b0;
    end else if (start) begin
      running_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ending_q <= 1'b0;
    end else if (decide) begin
      ending_q <= 1'b0;
    end else if (ending) begin
      ending_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rise_q <= '0;
    end else begin
      rise_q <= rise;
    end
  end

  // SLOT OUTPUTS
  logic       fifo_read_q;
  logic [5:0] fifo_address_q;
  logic [3:0] restart_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_read_q <= 1'b0;
      restart_q   <= '0;
    end else begin
      fifo_read_q <= read;
      restart_q   <= {4{decide}} & (rise | rise_q | {4{start | ending | ending_q}});
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      fifo_address_q <= read_pointer_q[5:0];
    end
  end

  assign fifo_read         = fifo_read_q;
  assign fifo_address      = fifo_address_q;
  assign restart           = restart_q;
  assign read_pointer_gray = read_gray_q;
  assign running           = running_q;
  assign stream_start      = start;
  assign busy              = running_q | flush | ending_q;

endmodule
