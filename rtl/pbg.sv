// Four-chain polar pulse bitstream generator.
module pbg #(
  parameter int FIR_TAPS = 4
) (
  input  logic         clk_tx,
  input  logic         clk_bb,
  input  logic         clk_cfg,
  input  logic         rst_tx_n,
  input  logic         rst_bb_n,
  input  logic         rst_cfg_n,
  input  logic         in_valid,
  input  logic [247:0] in_data,
  output logic         in_ready,
  output logic [31:0]  lane0_data,
  output logic [31:0]  lane1_data,
  output logic [31:0]  lane2_data,
  output logic [31:0]  lane3_data,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  input  logic [5:0]   radio_state,
  input  logic         radio_strobe,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  // RESETS
  logic tx_rst;
  logic tx_running;
  logic bb_rst;
  logic bb_running;
  logic cfg_rst;
  logic cfg_running;

  pbg_reset_sync u_rst_tx (
    .clk     (clk_tx),
    .rst_n   (rst_tx_n),
    .rst     (tx_rst),
    .running (tx_running)
  );

  pbg_reset_sync u_rst_bb (
    .clk     (clk_bb),
    .rst_n   (rst_bb_n),
    .rst     (bb_rst),
    .running (bb_running)
  );

  pbg_reset_sync u_rst_cfg (
    .clk     (clk_cfg),
    .rst_n   (rst_cfg_n),
    .rst     (cfg_rst),
    .running (cfg_running)
  );

  // GATE ENABLES
  // The applied chain enables are the gate enable flops themselves. A
  // synchronized reset holds every gate open so that the reset reaches the
  // flops behind a disabled chain.
  logic [3:0] chain_en_q;
  logic       common_en_q;
  logic       enable_load;
  logic [3:0] enable_value;
  logic       common_busy;

  always_ff @(posedge clk_tx) begin
    if (tx_rst) begin
      chain_en_q <= '0;
    end else if (enable_load) begin
      chain_en_q <= enable_value;
    end
  end

  always_ff @(posedge clk_tx) begin
    common_en_q <= radio_strobe | (chain_en_q != 4'd0) | common_busy;
  end

  // CLOCK GATES
  logic [3:0] chain_gclk;
  logic       common_gclk;

  pbg_clock_gate u_cg_chain0 (
    .clk         (clk_tx),
    .enable      (chain_en_q[0] | tx_rst),
    .test_enable (scan_en),
    .gclk        (chain_gclk[0])
  );

  pbg_clock_gate u_cg_chain1 (
    .clk         (clk_tx),
    .enable      (chain_en_q[1] | tx_rst),
    .test_enable (scan_en),
    .gclk        (chain_gclk[1])
  );

  pbg_clock_gate u_cg_chain2 (
    .clk         (clk_tx),
    .enable      (chain_en_q[2] | tx_rst),
    .test_enable (scan_en),
    .gclk        (chain_gclk[2])
  );

  pbg_clock_gate u_cg_chain3 (
    .clk         (clk_tx),
    .enable      (chain_en_q[3] | tx_rst),
    .test_enable (scan_en),
    .gclk        (chain_gclk[3])
  );

  pbg_clock_gate u_cg_common (
    .clk         (clk_tx),
    .enable      (common_en_q | tx_rst),
    .test_enable (scan_en),
    .gclk        (common_gclk)
  );

  // INGRESS
  logic [6:0]   write_pointer_gray;
  logic [6:0]   read_pointer_gray;
  logic         flush;
  logic         fifo_write;
  logic [5:0]   fifo_write_address;
  logic [255:0] fifo_write_data;

  pbg_ingress u_ingress (
    .clk_bb             (clk_bb),
    .rst                (bb_rst),
    .running            (bb_running),
    .tx_rst_n           (rst_tx_n),
    .tx_running         (tx_running),
    .in_valid           (in_valid),
    .in_data            (in_data),
    .in_ready           (in_ready),
    .read_pointer_gray  (read_pointer_gray),
    .write_pointer_gray (write_pointer_gray),
    .flush              (flush),
    .fifo_write         (fifo_write),
    .fifo_address       (fifo_write_address),
    .fifo_data          (fifo_write_data)
  );

  // REGISTER PORT
  logic        request;
  logic        request_write;
  logic [15:2] request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] read_data;

  pbg_cfg_port u_cfg (
    .clk_cfg         (clk_cfg),
    .rst             (cfg_rst),
    .running         (cfg_running),
    .tx_running      (tx_running),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .read_data       (read_data)
  );

  // SHARED UNIT
  logic                        slot;
  logic                        fifo_read;
  logic [5:0]                  fifo_read_address;
  logic [3:0]                  restart;
  logic [3:0][7:0]             coarse;
  logic [3:0][4:0]             fine;
  logic [3:0][16:0]            beam;
  logic [31:0]                 carrier_base;
  logic [31:0]                 carrier_freq;
  logic                        coefficient_load;
  logic [3:0][32*FIR_TAPS-1:0] coefficients;
  logic [3:0]                  parity_error;

  pbg_common #(.FIR_TAPS(FIR_TAPS)) u_common (
    .clk_tx             (clk_tx),
    .gclk               (common_gclk),
    .rst                (tx_rst),
    .scan_en            (scan_en),
    .radio_strobe       (radio_strobe),
    .radio_state        (radio_state),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge        (acknowledge),
    .read_data          (read_data),
    .write_pointer_gray (write_pointer_gray),
    .flush              (flush),
    .read_pointer_gray  (read_pointer_gray),
    .chain_active       (chain_en_q),
    .enable_load        (enable_load),
    .enable_value       (enable_value),
    .busy               (common_busy),
    .slot               (slot),
    .fifo_read          (fifo_read),
    .fifo_address       (fifo_read_address),
    .restart            (restart),
    .coarse             (coarse),
    .fine               (fine),
    .beam               (beam),
    .carrier_base       (carrier_base),
    .carrier_freq       (carrier_freq),
    .coefficient_load   (coefficient_load),
    .coefficients       (coefficients),
    .parity_error       (parity_error)
  );

  // CHAINS
  pbg_chain #(.FIR_TAPS(FIR_TAPS)) u_chain0 (
    .clk_tx       (clk_tx),
    .gclk         (chain_gclk[0]),
    .clk_bb       (clk_bb),
    .rst          (tx_rst),
    .scan_en      (scan_en),
    .fifo_wen     (fifo_write),
    .fifo_waddr   (fifo_write_address),
    .fifo_wdata   (fifo_write_data[63:0]),
    .slot         (slot),
    .fifo_ren     (fifo_read),
    .fifo_raddr   (fifo_read_address),
    .restart      (restart[0]),
    .active       (chain_en_q[0]),
    .coarse       (coarse[0]),
    .fine         (fine[0]),
    .beam         (beam[0]),
    .carrier_base (carrier_base),
    .carrier_freq (carrier_freq),
    .coef_load    (coefficient_load),
    .coef         (coefficients[0]),
    .parity_err   (parity_error[0]),
    .lane         (lane0_data)
  );

  pbg_chain #(.FIR_TAPS(FIR_TAPS)) u_chain1 (
    .clk_tx       (clk_tx),
    .gclk         (chain_gclk[1]),
    .clk_bb       (clk_bb),
    .rst          (tx_rst),
    .scan_en      (scan_en),
    .fifo_wen     (fifo_write),
    .fifo_waddr   (fifo_write_address),
    .fifo_wdata   (fifo_write_data[127:64]),
    .slot         (slot),
    .fifo_ren     (fifo_read),
    .fifo_raddr   (fifo_read_address),
    .restart      (restart[1]),
    .active       (chain_en_q[1]),
    .coarse       (coarse[1]),
    .fine         (fine[1]),
    .beam         (beam[1]),
    .carrier_base (carrier_base),
    .carrier_freq (carrier_freq),
    .coef_load    (coefficient_load),
    .coef         (coefficients[1]),
    .parity_err   (parity_error[1]),
    .lane         (lane1_data)
  );

  pbg_chain #(.FIR_TAPS(FIR_TAPS)) u_chain2 (
    .clk_tx       (clk_tx),
    .gclk         (chain_gclk[2]),
    .clk_bb       (clk_bb),
    .rst          (tx_rst),
    .scan_en      (scan_en),
    .fifo_wen     (fifo_write),
    .fifo_waddr   (fifo_write_address),
    .fifo_wdata   (fifo_write_data[191:128]),
    .slot         (slot),
    .fifo_ren     (fifo_read),
    .fifo_raddr   (fifo_read_address),
    .restart      (restart[2]),
    .active       (chain_en_q[2]),
    .coarse       (coarse[2]),
    .fine         (fine[2]),
    .beam         (beam[2]),
    .carrier_base (carrier_base),
    .carrier_freq (carrier_freq),
    .coef_load    (coefficient_load),
    .coef         (coefficients[2]),
    .parity_err   (parity_error[2]),
    .lane         (lane2_data)
  );

  pbg_chain #(.FIR_TAPS(FIR_TAPS)) u_chain3 (
    .clk_tx       (clk_tx),
    .gclk         (chain_gclk[3]),
    .clk_bb       (clk_bb),
    .rst          (tx_rst),
    .scan_en      (scan_en),
    .fifo_wen     (fifo_write),
    .fifo_waddr   (fifo_write_address),
    .fifo_wdata   (fifo_write_data[255:192]),
    .slot         (slot),
    .fifo_ren     (fifo_read),
    .fifo_raddr   (fifo_read_address),
    .restart      (restart[3]),
    .active       (chain_en_q[3]),
    .coarse       (coarse[3]),
    .fine         (fine[3]),
    .beam         (beam[3]),
    .carrier_base (carrier_base),
    .carrier_freq (carrier_freq),
    .coef_load    (coefficient_load),
    .coef         (coefficients[3]),
    .parity_err   (parity_error[3]),
    .lane         (lane3_data)
  );

  // SCAN
  // Scan chains are stitched in the layout flow, so scan_out is tied low here.
  assign scan_out = '0;

endmodule
