// Shared carrier phase accumulator and its frequency word.
module pbg_carrier_acc (
  input  logic        clk,
  input  logic        rst,
  input  logic        stream_start,       // pulse at the edge before r0
  input  logic [31:0] applied_frequency,
  output logic [31:0] carrier_base,       // holds B(x+7) after edge x
  output logic [31:0] carrier_freq        // holds F(x+7) after edge x
);

  // The lower half runs one cycle ahead of the upper half and hands its carry
  // over through a register, so each half closes its loop in one cycle with a
  // 16-bit adder. B is cleared to reach zero at the stream's first lane time,
  // r0+16: the lower half at r0+8 and the upper half at r0+9.
  localparam logic [3:0] CLEAR_DELAY = 4'd10;

  logic [3:0]  clear_count_q;
  logic [31:0] frequency_q;
  logic [15:0] low_q;              // B(x+8), lower half
  logic [15:0] low_delay_q;        // B(x+7), lower half
  logic        carry_q;            // carry into B(x+8), upper half
  logic [15:0] high_q;             // B(x+7), upper half
  logic [15:0] step_low;           // 32 F(x+7), lower half
  logic [15:0] step_high;          // 32 F(x+6), upper half
  logic [16:0] low_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_count_q <= '0;
    end else if (stream_start) begin
      clear_count_q <= CLEAR_DELAY;
    end else if (clear_count_q != 4'd0) begin
      clear_count_q <= clear_count_q - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frequency_q <= '0;
    end else begin
      frequency_q <= applied_frequency;
    end
  end

  assign step_low  = {applied_frequency[10:0], 5'd0};
  assign step_high = frequency_q[26:11];
  assign low_sum   = {1'b0, low_q} + {1'b0, step_low};

  // LOWER HALF
  always_ff @(posedge clk) begin
    if (rst || clear_count_q == 4'd2) begin
      low_q   <= '0;
      carry_q <= 1'b0;
    end else begin
      low_q   <= low_sum[15:0];
      carry_q <= low_sum[16];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      low_delay_q <= '0;
    end else begin
      low_delay_q <= low_q;
    end
  end

  // UPPER HALF
  always_ff @(posedge clk) begin
    if (rst || clear_count_q == 4'd1) begin
      high_q <= '0;
    end else begin
      high_q <= high_q + step_high + {15'd0, carry_q};
    end
  end

  assign carrier_base = {high_q, low_delay_q};
  assign carrier_freq = frequency_q;

endmodule
