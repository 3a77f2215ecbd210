// Carrier phase and the 32 carrier decisions of each lane word of one chain.
module pbg_carrier (
  input  logic        clk,
  input  logic [16:0] phase,            // lane time t after edge t-7
  input  logic [16:0] beam,
  input  logic [31:0] carrier_base,     // B(t) before edge t-6
  input  logic [31:0] carrier_freq,     // F(t) before edge t-6
  input  logic        restart,          // lane time t after edge t-2 starts a history
  output logic [31:0] carrier_q,        // C(t) after edge t-1
  output logic [31:0] carrier_prev_q    // C(t-1) after edge t-1
);

  logic [16:0] beam_q;
  logic [16:0] base_q;
  logic [16:0] offset_q;
  logic [16:0] step_q;
  logic [16:0] theta_q;
  logic [16:0] step1_q;
  logic [16:0] point2_q [2];
  logic [15:0] step2_q;
  logic [16:0] point4_q [4];
  logic [14:0] step3_q;
  logic [16:0] point8_q [8];
  logic [13:0] step4_q;
  logic [13:0] triple_q;
  logic [16:0] stride   [4];
  logic [16:0] total    [32];
  logic [31:0] decision;

  // THETA
  always_ff @(posedge clk) begin
    beam_q <= beam;
    base_q <= carrier_base[31:15];
    step_q <= carrier_freq[31:15];
    offset_q <= beam_q + phase;
    theta_q <= base_q + offset_q;
    step1_q <= step_q;
  end

  // DOUBLING TREE
  // Point j holds theta + j * step, and each stage doubles the number of points.
  always_ff @(posedge clk) begin
    point2_q[0] <= theta_q;
    point2_q[1] <= theta_q + step1_q;
    step2_q <= step1_q[15:0];
    for (int j = 0; j < 4; j++)
      point4_q[j] <= point2_q[j%2] + (j >= 2 ? {step2_q, 1'b0} : 17'd0);
    step3_q <= step2_q[14:0];
    for (int j = 0; j < 8; j++)
      point8_q[j] <= point4_q[j%4] + (j >= 4 ? {step3_q, 2'b00} : 17'd0);
    step4_q <= step3_q[13:0];
    triple_q <= step3_q[13:0] + {step3_q[12:0], 1'b0};
  end

  // DECISIONS
  // Bit k is bit 16 of theta + k * step, from point k mod 8 plus (k div 8) * 8 * step.
  always_comb begin
    stride[0] = 17'd0;
    stride[1] = {step4_q, 3'b000};
    stride[2] = {step4_q[12:0], 4'b0000};
    stride[3] = {triple_q, 3'b000};
    for (int k = 0; k < 32; k++) begin
      total[k] = point8_q[k%8] + stride[k/8];
      decision[k] = total[k][16];
    end
  end

  always_ff @(posedge clk) begin
    carrier_q <= decision;
    carrier_prev_q <= restart ? 32'd0 : carrier_q;
  end

endmodule
