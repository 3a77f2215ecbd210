// Formal harness for the clk_cfg reset synchronizer and the register port (release 1.5 RTL).
//
// The constraints end the paths from the reset ports at the running flag's inputs of the gates in front
// of cfg_ack and cfg_rdata. The timer then ends the clocked path from the flag's own clock pin there too.
// This harness proves that the path carries no change to the ports: at every clk_cfg edge at which the
// flag rises, cfg_ack and every bit of cfg_rdata are low after the edge, so the rise leaves the ports as
// they were (low while the flag is low). rst_cfg_n is low at power-on and otherwise free, and may fall
// and rise between clock edges; every other input is free.
module reset_flag_rise (
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        tx_running,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  logic        rst;
  logic        running;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        request;
  logic        request_write;
  logic [15:2] request_address;
  logic [31:0] request_data;

  pbg_reset_sync u_rst_cfg (
    .clk     (clk_cfg),
    .rst_n   (rst_cfg_n),
    .rst     (rst),
    .running (running)
  );

  pbg_cfg_port u_cfg (
    .clk_cfg         (clk_cfg),
    .rst             (rst),
    .running         (running),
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

  // The flag as it was just before the latest clk_cfg edge
  logic running_before;

  always_ff @(posedge clk_cfg) begin
    running_before <= running;
  end

  // Power-on reset, and a clk_cfg that changes at every step of the solver, so that each step is a
  // half period; rst_cfg_n may change at any step, also in the low half between two rising edges.
  initial assume (!rst_cfg_n);

  always @($global_clock) begin
    if (!$initstate) begin
      assume (clk_cfg != $past(clk_cfg));
    end
  end

  always_comb begin
    if (!running_before && running) begin
      assert (!cfg_ack && cfg_rdata == '0);
    end
  end

endmodule
