// Register delay line that matches the latency of parallel paths.
module pbg_delay #(
  parameter int WIDTH = 1,
  parameter int STAGES = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage_q [STAGES];

  always_ff @(posedge clk)
    for (int s = 0; s < STAGES; s++)
      if (rst)
        stage_q[s] <= '0;
      else if (s == 0)
        stage_q[s] <= data_in;
      else
        stage_q[s] <= stage_q[s-1];

  assign data_out = stage_q[STAGES-1];

endmodule
