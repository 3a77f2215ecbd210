// Two-phase interpolating envelope FIR with a clamped output.
module pbg_fir #(
  parameter int FIR_TAPS = 4
) (
  input  logic                   clk,
  input  logic                   coef_load,
  input  logic [32*FIR_TAPS-1:0] coef,
  input  logic [13:0]            sample,          // taken at the last edge
  input  logic                   restart_next,    // the sample taken at the next edge starts a history
  output logic [13:0]            level0_q,
  output logic [13:0]            level1_q,
  output logic [15:0]            level_sum_q      // level1 + 2 * level0
);

  localparam int SUM_WIDTH = FIR_TAPS <= 2 ? 31 : FIR_TAPS <= 4 ? 32 : 33;

  logic        [32*FIR_TAPS-1:0] coef_q;
  logic        [13:0]            history_q [1:FIR_TAPS-1];
  logic        [13:0]            tap       [FIR_TAPS];
  logic signed [15:0]            weight    [2][FIR_TAPS];
  logic signed [22:0]            low_q     [2][FIR_TAPS];
  logic signed [22:0]            high_q    [2][FIR_TAPS];
  logic signed [29:0]            product_q [2][FIR_TAPS];
  logic signed [SUM_WIDTH-1:0]   sum       [2];
  logic signed [SUM_WIDTH-1:0]   sum_q     [2];
  logic        [13:0]            level     [2];

  // COEFFICIENTS
  always_ff @(posedge clk)
    if (coef_load)
      coef_q <= coef;

  always_comb
    for (int f = 0; f < 2; f++)
      for (int i = 0; i < FIR_TAPS; i++)
        weight[f][i] = coef_q[16*(FIR_TAPS*f+i) +: 16];

  // HISTORY
  always_ff @(posedge clk)
    for (int i = 1; i < FIR_TAPS; i++)
      if (restart_next)
        history_q[i] <= 14'd0;
      else if (i == 1)
        history_q[i] <= sample;
      else
        history_q[i] <= history_q[i-1];

  always_comb begin
    tap[0] = sample;
    for (int i = 1; i < FIR_TAPS; i++)
      tap[i] = history_q[i];
  end

  // PRODUCTS
  // Each product is split at bit 7 of the envelope, so the first stage holds two 16x7 multipliers.
  always_ff @(posedge clk)
    for (int f = 0; f < 2; f++)
      for (int i = 0; i < FIR_TAPS; i++) begin
        low_q[f][i] <= weight[f][i] * signed'({1'b0, tap[i][6:0]});
        high_q[f][i] <= weight[f][i] * signed'({1'b0, tap[i][13:7]});
      end

  always_ff @(posedge clk)
    for (int f = 0; f < 2; f++)
      for (int i = 0; i < FIR_TAPS; i++)
        product_q[f][i] <= (30'(high_q[f][i]) <<< 7) + 30'(low_q[f][i]);

  // TAP SUM
  always_comb
    for (int f = 0; f < 2; f++) begin
      sum[f] = '0;
      for (int i = 0; i < FIR_TAPS; i++)
        sum[f] = sum[f] + SUM_WIDTH'(product_q[f][i]);
    end

  always_ff @(posedge clk)
    sum_q <= sum;

  // CLAMP
  always_comb
    for (int f = 0; f < 2; f++)
      if (sum_q[f][SUM_WIDTH-1])
        level[f] = 14'd0;
      else if (|sum_q[f][SUM_WIDTH-2:29])
        level[f] = 14'h3fff;
      else
        level[f] = sum_q[f][28:15];

  always_ff @(posedge clk) begin
    level0_q <= level[0];
    level1_q <= level[1];
    level_sum_q <= {2'b00, level[1]} + {1'b0, level[0], 1'b0};
  end

endmodule
