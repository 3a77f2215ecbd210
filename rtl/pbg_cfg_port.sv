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
  // request_q holds the access from the edge that sees cfg_req until cfg_req falls. The request level
  // towards clk_tx is a four-phase handshake of its own: it rises only once the acknowledge synchronizer
  // shows low, and falls once the acknowledge is taken or the port side sees the clk_tx side in reset.
  // A request that was withheld so is sent again once that side is out of reset and the acknowledge of
  // its first sending has fallen, and only an acknowledge that comes while the level is out is taken.
  // While the clk_tx side is in reset no acknowledge is taken, since flops without a reset there may
  // raise one after power-up or a clock stop. cfg_ack is held until cfg_req falls.
  logic        request_q;
  logic        level_q;
  logic        acknowledge_q;
  logic [31:0] read_data_q;
  logic        done;
  logic        request_next;
  logic        acknowledge_next;

  assign done             = level_q & acknowledge_sync & tx_running_sync;
  assign request_next     = cfg_req & (request_q | ~acknowledge_sync);
  assign acknowledge_next = cfg_req & (acknowledge_q | done);

  always_ff @(posedge clk_cfg) begin
    if (rst) begin
      request_q     <= 1'b0;
      level_q       <= 1'b0;
      acknowledge_q <= 1'b0;
      read_data_q   <= '0;
    end else begin
      request_q     <= request_next;
      level_q       <= request_next & ~acknowledge_next & tx_running_sync & (level_q | ~acknowledge_sync);
      acknowledge_q <= acknowledge_next;
      if (done) begin
        read_data_q <= request_write ? '0 : read_data;
      end else if (!acknowledge_next) begin
        read_data_q <= '0;
      end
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

  // The request, cfg_ack and cfg_rdata fall as soon as rst_cfg_n falls, since the flops above still
  // follow their inputs until the synchronized reset acts.
  assign request         = level_q & running;
  assign request_write   = write_q;
  assign request_address = address_q;
  assign request_data    = data_q;
  assign cfg_ack         = acknowledge_q & running;
  assign cfg_rdata       = read_data_q & {32{running}};

endmodule
