// Coarse delay of one chain, from written sample pairs to the delayed sample stream.
module pbg_coarse_delay (
  input  logic        clk,
  input  logic        rst,
  input  logic        pair_write,
  input  logic        pair_valid,
  input  logic        pair_restart,
  input  logic [61:0] pair,
  input  logic [7:0]  coarse,
  output logic        memory_write,
  output logic [7:0]  memory_address,
  output logic [31:0] envelope_wdata,
  output logic [33:0] phase_wdata,
  input  logic [31:0] envelope_rdata,
  input  logic [33:0] phase_rdata,
  output logic [13:0] sample_envelope,
  output logic [16:0] sample_phase,
  output logic        sample_restart,       // the sample starts a restarted history
  output logic        sample_restart_next   // the sample taken at the next edge does
);

  logic [6:0]  write_pointer_q;
  logic [6:0]  read_pointer;
  logic [7:0]  written_q;          // pairs written since the restart, saturating at 128
  logic        read_q;             // the delayed pair is read at the next edge
  logic        read_restart_q;
  logic [2:0]  fetch_q;            // the read pair is 1 to 3 edges old
  logic [2:0]  fetch_restart_q;
  logic [2:0]  zero_q;
  logic [2:0]  odd_q;
  logic [28:0] envelope_read_q;
  logic [33:0] phase_read_q;
  logic        keep;
  logic [30:0] first;
  logic [30:0] second;
  logic [30:0] held;
  logic [30:0] held_q;
  logic [30:0] pending_q;
  logic [30:0] sample_q;

  // WRITE AND READ SCHEDULE
  // The pair is written at the slot edge plus two and read back, delayed, at the next edge. Only
  // 128 entries are used, since a delay of 255 samples reaches back 127 pairs. The pointer moves
  // with the writes alone, so flags left in the pipeline while the clock was stopped cannot open
  // a gap between the restart's pairs.
  assign memory_write = pair_write;
  assign read_pointer = write_pointer_q + ~coarse[7:1];
  assign memory_address = {1'b0, pair_write ? write_pointer_q : read_pointer};
  assign envelope_wdata = {3'b000, pair_valid, pair[44:31], pair[13:0]};
  assign phase_wdata = {pair[61:45], pair[30:14]};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer_q <= 7'd0;
      written_q <= 8'd0;
      read_q <= 1'b0;
      read_restart_q <= 1'b0;
      fetch_q <= 3'b000;
      fetch_restart_q <= 3'b000;
    end else begin
      if (pair_write) begin
        write_pointer_q <= write_pointer_q + 7'd1;
        written_q <= pair_restart ? 8'd1 : written_q + {7'd0, ~written_q[7]};
      end
      read_q <= pair_write;
      read_restart_q <= pair_restart;
      fetch_q <= {fetch_q[1:0], read_q};
      fetch_restart_q <= {fetch_restart_q[1:0], read_restart_q};
    end
  end

  // READ FLAGS
  always_ff @(posedge clk) begin
    zero_q <= {zero_q[1:0], {1'b0, coarse[7:1]} >= written_q};
    odd_q <= {odd_q[1:0], coarse[0]};
  end

  // READ REGISTER
  // The memory outputs are valid only until the next edge, which is the next pair's write, so the
  // pair is taken at the edge after its read and held here until it is used.
  always_ff @(posedge clk) begin
    if (fetch_q[0]) begin
      envelope_read_q <= envelope_rdata[28:0];
      phase_read_q <= phase_rdata;
    end
  end

  // PAIR TO SAMPLES
  assign keep = envelope_read_q[28] & ~zero_q[2];
  assign first = keep ? {phase_read_q[16:0], envelope_read_q[13:0]} : 31'd0;
  assign second = keep ? {phase_read_q[33:17], envelope_read_q[27:14]} : 31'd0;
  assign sample_restart_next = fetch_q[2] & fetch_restart_q[2];
  assign held = sample_restart_next ? 31'd0 : held_q;

  always_ff @(posedge clk) begin
    if (fetch_q[2]) begin
      sample_q <= odd_q[2] ? held : first;
      held_q <= second;
    end else begin
      sample_q <= pending_q;
    end
    pending_q <= odd_q[2] ? first : second;
  end

  always_ff @(posedge clk)
    if (rst)
      sample_restart <= 1'b0;
    else
      sample_restart <= sample_restart_next;

  assign sample_envelope = sample_q[13:0];
  assign sample_phase = sample_q[30:14];

endmodule
