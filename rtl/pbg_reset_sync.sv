// Reset synchronizer with asynchronous assertion and two plain hold stages.
module pbg_reset_sync (
  input  logic clk,
  input  logic rst_n,  // asynchronous, active low
  output logic rst,    // synchronous, active high
  output logic running // the reset has passed every stage; cleared at once by rst_n
);

  logic       meta_q;
  logic       sync_q;
  logic [1:0] hold_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // The hold stages have no asynchronous reset, so that both edges of the
  // reset they drive are timed as ordinary paths.
  always_ff @(posedge clk) begin
    hold_q[0] <= ~sync_q;
    hold_q[1] <= hold_q[0];
  end

  assign rst = hold_q[1];

  // RUNNING FLAG
  // Set only once the hold stages have carried the reset out, so a reset that came while the clock
  // was stopped still counts until the clock has run it through.
  logic running_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
    end else begin
      running_q <= sync_q & ~hold_q[0] & ~hold_q[1];
    end
  end

  assign running = running_q;

endmodule
