// Register-port handshake on the clk_cfg side.
module pbg_cfg_port (
  input  logic        clk_cfg,
  input  logic        rst,
  input  logic        running,         // cleared at once by rst_cfg_n
  input  logic        tx_running,      // clk_tx, the clk_tx side is out of reset
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,        // bits 1:0 are ignored
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        request,         // level towards clk_tx
  output logic        request_write,   // held while request is high
  output logic [15:2] request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,     // clk_tx
  input  logic [31:0] read_data        // clk_tx, held while acknowledge is high
);

  // SYNCHRONIZERS
  logic acknowledge_sync;
  logic tx_running_sync;

  pbg_sync #(.WIDTH(1)) u_sync_acknowledge (
    .clk (clk_cfg),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  pbg_sync #(.WIDTH(1)) u_sync_tx_running (
    .clk (clk_cfg),
    .d   (tx_running),
    .q   (tx_running_sync)
  );

  // HANDSHAKE
  // A request goes out only once the acknowledge of the one before has
  // fallen, so an access left over from a port reset is never taken for a
  // new one. While the clk_tx side is in reset the request is withheld and
  // no acknowledge is taken, since flops without a reset there may raise one
  // after power-up or a clock stop.
  logic        request_q;
  logic        acknowledge_q;
  logic [31:0] read_data_q;
  logic        done;

  assign done = request_q & acknowledge_sync & tx_running_sync;

  always_ff @(posedge clk_cfg) begin
    if (rst) begin
      request_q     <= 1'b0;
      acknowledge_q <= 1'b0;
      read_data_q   <= '0;
    end else begin
      request_q     <= cfg_req & (request_q | ~acknowledge_sync);
      acknowledge_q <= done;
      read_data_q   <= (done && !request_write) ? read_data : '0;
    end
  end

  // ACCESS REGISTERS
  // Loaded while no request is out, then held for clk_tx to capture.
  logic        write_q;
  logic [15:2] address_q;
  logic [31:0] data_q;

  always_ff @(posedge clk_cfg) begin
    if (!request_q) begin
      write_q   <= cfg_we;
      address_q <= cfg_addr[15:2];
      data_q    <= cfg_wdata;
    end
  end

  // The request is withdrawn as soon as rst_cfg_n falls, since request_q still follows cfg_req until
  // the synchronized reset acts.
  assign request         = request_q & running & tx_running_sync;
  assign request_write   = write_q;
  assign request_address = address_q;
  assign request_data    = data_q;
  assign cfg_ack         = acknowledge_q;
  assign cfg_rdata       = read_data_q;

endmodule
