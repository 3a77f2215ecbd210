// Two-phase second-order delta-sigma modulator with a limited error state.
module pbg_dsm (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,       // the state is zero after the next edge
  input  logic [13:0] level0,
  input  logic [13:0] level1,
  input  logic [15:0] level_sum,   // level1 + 2 * level0
  output logic [1:0]  bits_q       // {m1, m0}
);

  localparam logic [14:0] ERROR_MAX = 15'h3fff;
  localparam logic [14:0] ERROR_MIN = 15'h4000;

  logic signed [14:0] error1_q;
  logic signed [14:0] error2_q;
  logic signed [18:0] x0;
  logic signed [18:0] x1;
  logic signed [18:0] y;
  logic signed [18:0] e1;
  logic signed [18:0] e2;

  assign x0 = {5'd0, level0};
  assign x1 = {5'd0, level1};
  assign y = {3'd0, level_sum};
  assign e1 = 19'(error1_q);
  assign e2 = 19'(error2_q);

  // FIRST UPDATE
  // v0 = x0 + 2 e1 - e2, compared with 8192, 32768 and -16384.
  logic signed [17:0] first_value;
  logic signed [17:0] first_decision;
  logic signed [17:0] first_over;
  logic signed [17:0] first_under;
  logic               m0;
  logic               over0;
  logic               under0;
  logic        [14:0] error_first;

  assign first_value = 18'(x0 + (e1 <<< 1) - e2);
  assign first_decision = 18'(x0 - 19'sd8192 + (e1 <<< 1) - e2);
  assign first_over = 18'(x0 - 19'sd32768 + (e1 <<< 1) - e2);
  assign first_under = 18'(x0 + 19'sd16384 + (e1 <<< 1) - e2);
  assign m0 = ~first_decision[17];
  assign over0 = ~first_over[17];
  assign under0 = first_under[17];

  always_comb
    if (over0)
      error_first = ERROR_MAX;
    else if (under0)
      error_first = ERROR_MIN;
    else
      error_first = {first_value[14] ^ m0, first_value[13:0]};

  // SECOND UPDATE, BOTH FIRST DECISIONS
  // With m0 = 0, v1 = c = y + 3 e1 - 2 e2, and with m0 = 1, v1 = c - 32768.
  logic signed [18:0] second_value;
  logic signed [18:0] low_decision;
  logic signed [18:0] low_over;
  logic signed [18:0] low_under;
  logic signed [18:0] high_decision;
  logic signed [18:0] high_over;
  logic signed [18:0] high_under;
  logic               low_m1;
  logic               high_m1;
  logic        [14:0] low_error;
  logic        [14:0] high_error;

  assign second_value = y + (e1 <<< 1) + e1 - (e2 <<< 1);
  assign low_decision = y - 19'sd8192 + (e1 <<< 1) + e1 - (e2 <<< 1);
  assign low_over = y - 19'sd32768 + (e1 <<< 1) + e1 - (e2 <<< 1);
  assign low_under = y + 19'sd16384 + (e1 <<< 1) + e1 - (e2 <<< 1);
  assign high_decision = y - 19'sd40960 + (e1 <<< 1) + e1 - (e2 <<< 1);
  assign high_over = y - 19'sd65536 + (e1 <<< 1) + e1 - (e2 <<< 1);
  assign high_under = y - 19'sd16384 + (e1 <<< 1) + e1 - (e2 <<< 1);
  assign low_m1 = ~low_decision[18];
  assign high_m1 = ~high_decision[18];

  // The low 15 bits of v1 - 16384 m1 do not depend on m0.
  always_comb begin
    if (~low_over[18])
      low_error = ERROR_MAX;
    else if (low_under[18])
      low_error = ERROR_MIN;
    else
      low_error = {second_value[14] ^ low_m1, second_value[13:0]};
    if (~high_over[18])
      high_error = ERROR_MAX;
    else if (high_under[18])
      high_error = ERROR_MIN;
    else
      high_error = {second_value[14] ^ high_m1, second_value[13:0]};
  end

  // SECOND UPDATE AFTER A LIMITED FIRST ERROR
  // A first error limited at 16383 always gives m1 = 1 and one limited at -16384 gives m1 = 0, so
  // the second error then follows from x1 - e1 alone.
  logic signed [14:0] limited_value;
  logic signed [14:0] limited_top;
  logic signed [15:0] limited_above;
  logic signed [15:0] limited_turn;
  logic        [14:0] limited_error;

  assign limited_value = 15'(x1 - e1);
  assign limited_top = 15'(x1 + 19'sd16382 - e1);
  assign limited_above = 16'(x1 - 19'sd2 - e1);
  assign limited_turn = 16'(x1 - 19'sd16384 - e1);

  always_comb
    if (over0)
      limited_error = limited_above[15] ? limited_top[14:0] : ERROR_MAX;
    else
      limited_error = limited_turn[15] ? ERROR_MIN : limited_value[14:0];

  // STATE
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      error1_q <= 15'sd0;
      error2_q <= 15'sd0;
    end else begin
      error2_q <= error_first;
      if (over0 || under0)
        error1_q <= limited_error;
      else if (m0)
        error1_q <= high_error;
      else
        error1_q <= low_error;
    end
  end

  // DECISIONS
  always_ff @(posedge clk) begin
    bits_q[0] <= m0;
    if (over0 || under0)
      bits_q[1] <= m0;
    else if (m0)
      bits_q[1] <= high_m1;
    else
      bits_q[1] <= low_m1;
  end

endmodule
