// Register file, address decode and the clk_tx side of the register handshake.
module pbg_regs (
  input  logic             clk,
  input  logic             rst,
  input  logic             reset_done,       // the clk_tx reset has passed
  // Register handshake
  input  logic             request_sync,
  input  logic             request_write,
  input  logic [15:2]      request_address,
  input  logic [31:0]      request_data,
  output logic             acknowledge,
  output logic [31:0]      read_data,
  output logic             access_pending,
  // Pending settings
  output logic [3:0]       enable,
  output logic [31:0]      frequency,
  output logic [5:0]       start_level,
  output logic [3:0][16:0] beam,
  // Applied state and events
  input  logic [3:0]       applied_enable,
  input  logic [5:0]       applied_index,
  input  logic [31:0]      applied_frequency,
  input  logic [3:0][16:0] applied_beam,
  input  logic             load_outstanding,
  input  logic             superseded,       // pulse
  input  logic             underflow,        // pulse
  input  logic [3:0]       parity_error,     // pulses
  input  logic             running,
  // Table and coefficient memory access
  output logic             memory_request,   // the access takes place at the next edge
  output logic             memory_write,
  output logic             memory_coefficient,
  output logic [1:0]       memory_table,
  output logic [6:0]       memory_address,
  output logic [27:0]      table_write_data,
  output logic [63:0]      coefficient_write_data,
  input  logic [3:0][27:0] table_read_data,
  input  logic [63:0]      coefficient_read_data
);

  localparam logic [31:0] IDENTIFIER = 32'h5042_4701;

  // CAPTURE
  // The access is captured once the synchronized request is seen, so it is
  // still performed if the port side is reset before it completes. While the
  // clk_tx side is in reset the port side withholds the request and takes no
  // acknowledge, so an access that a restarted clk_tx performs at its first
  // edges, which still see the old reset level, is performed again after it.
  logic        busy_q;
  logic        readback_q;
  logic        orphan_q;
  logic        acknowledge_q;
  logic        write_q;
  logic [15:2] address_q;
  logic [31:0] data_q;
  logic        capture;

  assign capture = reset_done & request_sync & ~busy_q & ~readback_q & ~acknowledge_q;

  always_ff @(posedge clk) begin
    if (capture) begin
      write_q   <= request_write;
      address_q <= request_address;
      data_q    <= request_data;
    end
  end

  // DECODE
  logic       register_space;
  logic       table_space;
  logic       coefficient_space;
  logic       memory_space;
  logic [3:0] word;
  logic       perform;
  logic       memory_read;
  logic       stage_write;

  assign register_space    = address_q[15:6] == 10'd0;
  assign table_space       = address_q[15:10] == 6'b000100;
  assign coefficient_space = address_q[15:10] == 6'b001000;
  assign memory_space      = table_space | coefficient_space;
  assign word              = address_q[5:2];

  assign perform     = busy_q & reset_done & ~(memory_space & load_outstanding);
  assign memory_read = perform & memory_space & ~write_q;
  assign stage_write = coefficient_space & write_q & ~address_q[2];

  assign memory_request         = perform & memory_space & ~stage_write;
  assign memory_write           = write_q;
  assign memory_coefficient     = coefficient_space;
  assign memory_table           = address_q[9:8];
  assign memory_address         = coefficient_space ? address_q[9:3] : {1'b0, address_q[7:2]};
  assign table_write_data       = data_q[27:0];

  // HANDSHAKE
  // The acknowledge falls only once the request is low. An access whose
  // request fell before it was performed is completed without one.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q     <= 1'b0;
      readback_q <= 1'b0;
      orphan_q   <= 1'b0;
    end else begin
      if (capture) begin
        busy_q <= 1'b1;
      end else if (perform) begin
        busy_q <= 1'b0;
      end
      readback_q <= memory_read;
      if (capture) begin
        orphan_q <= 1'b0;
      end else if ((busy_q || readback_q) && !request_sync) begin
        orphan_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!request_sync) begin
      acknowledge_q <= 1'b0;
    end else if (perform && !memory_read) begin
      acknowledge_q <= ~orphan_q;
    end else if (readback_q && !rst) begin
      acknowledge_q <= ~orphan_q;
    end
  end

  assign acknowledge    = acknowledge_q;
  assign access_pending = request_sync | busy_q | readback_q | acknowledge_q;

  // SETTINGS
  logic             write_register;
  logic [3:0]       enable_q;
  logic [31:0]      frequency_q;
  logic [5:0]       start_level_q;
  logic [3:0][16:0] beam_q;
  logic [31:0]      staging_q;

  assign write_register = perform & register_space & write_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q      <= '0;
      frequency_q   <= '0;
      start_level_q <= 6'd8;
      beam_q        <= '0;
    end else if (write_register) begin
      case (word)
        4'd1: enable_q <= data_q[3:0];
        4'd2: frequency_q <= data_q;
        4'd3: start_level_q <= data_q[5:0];
        4'd4: beam_q[0] <= data_q[16:0];
        4'd5: beam_q[1] <= data_q[16:0];
        4'd6: beam_q[2] <= data_q[16:0];
        4'd7: beam_q[3] <= data_q[16:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (perform && stage_write) begin
      staging_q <= data_q;
    end
  end

  assign enable                 = enable_q;
  assign frequency              = frequency_q;
  assign start_level            = start_level_q;
  assign beam                   = beam_q;
  assign coefficient_write_data = {data_q, staging_q};

  // STATUS
  logic       status_write;
  logic       count_write;
  logic       superseded_q;
  logic       underflow_q;
  logic [3:0] parity_q;
  logic [15:0] underflow_count_q;

  assign status_write = write_register & (word == 4'd10);
  assign count_write  = write_register & (word == 4'd11);

  always_ff @(posedge clk) begin
    if (rst) begin
      superseded_q <= 1'b0;
      underflow_q  <= 1'b0;
      parity_q     <= '0;
    end else begin
      superseded_q <= superseded | (superseded_q & ~(status_write & data_q[0]));
      underflow_q  <= underflow | (underflow_q & ~(status_write & data_q[1]));
      parity_q     <= parity_error | (parity_q & ~({4{status_write}} & data_q[5:2]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst || count_write) begin
      underflow_count_q <= '0;
    end else if (underflow && underflow_count_q != 16'hFFFF) begin
      underflow_count_q <= underflow_count_q + 16'd1;
    end
  end

  // READ DATA
  logic [31:0] register_value;
  logic [31:0] memory_value;
  logic [31:0] read_data_q;

  always_comb begin
    case (word)
      4'd0: register_value = IDENTIFIER;
      4'd1: register_value = {28'd0, enable_q};
      4'd2: register_value = frequency_q;
      4'd3: register_value = {26'd0, start_level_q};
      4'd4: register_value = {15'd0, beam_q[0]};
      4'd5: register_value = {15'd0, beam_q[1]};
      4'd6: register_value = {15'd0, beam_q[2]};
      4'd7: register_value = {15'd0, beam_q[3]};
      4'd8: register_value = {21'd0, load_outstanding, applied_index, applied_enable};
      4'd9: register_value = applied_frequency;
      4'd10: register_value = {23'd0, running, 2'd0, parity_q, underflow_q, superseded_q};
      4'd11: register_value = {16'd0, underflow_count_q};
      4'd12: register_value = {15'd0, applied_beam[0]};
      4'd13: register_value = {15'd0, applied_beam[1]};
      4'd14: register_value = {15'd0, applied_beam[2]};
      default: register_value = {15'd0, applied_beam[3]};
    endcase
  end

  always_comb begin
    if (!coefficient_space) begin
      memory_value = {4'd0, table_read_data[address_q[9:8]]};
    end else if (address_q[2]) begin
      memory_value = coefficient_read_data[63:32];
    end else begin
      memory_value = coefficient_read_data[31:0];
    end
  end

  // Memory read data passes one multiplexer on its way from the macro
  // outputs. Read data is not reset, so that an access acknowledged before a
  // clk_tx reset still completes on the port with its own data.
  always_ff @(posedge clk) begin
    if (readback_q && !rst) begin
      read_data_q <= memory_value;
    end else if (perform && !write_q && !memory_space) begin
      read_data_q <= register_space ? register_value : '0;
    end
  end

  assign read_data = read_data_q;

endmodule
