// One antenna chain, from its FIFO to its lane register.
module pbg_chain #(
  parameter int FIR_TAPS = 4
) (
  input  logic                   clk_tx,
  input  logic                   gclk,
  input  logic                   clk_bb,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   fifo_wen,
  input  logic [5:0]             fifo_waddr,
  input  logic [63:0]            fifo_wdata,
  input  logic                   slot,
  input  logic                   fifo_ren,
  input  logic [5:0]             fifo_raddr,
  input  logic                   restart,
  input  logic                   active,
  input  logic [7:0]             coarse,
  input  logic [4:0]             fine,
  input  logic [16:0]            beam,
  input  logic [31:0]            carrier_base,
  input  logic [31:0]            carrier_freq,
  input  logic                   coef_load,
  input  logic [32*FIR_TAPS-1:0] coef,
  output logic                   parity_err,
  output logic [31:0]            lane
);

  // Latencies below are given for the lane word registered at edge t.
  logic        fifo_read;
  logic [63:0] fifo_rdata;
  logic        pair_write;
  logic        pair_valid;
  logic        pair_restart;
  logic [61:0] pair;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [31:0] envelope_wdata;
  logic [31:0] envelope_rdata;
  logic [33:0] phase_wdata;
  logic [33:0] phase_rdata;
  logic [13:0] sample_envelope;    // t-10
  logic [16:0] sample_phase;       // t-10
  logic        sample_restart;     // t-10
  logic        sample_restart_next;
  logic [13:0] level0;             // t-6
  logic [13:0] level1;
  logic [15:0] level_sum;
  logic        level_restart;      // t-7
  logic [1:0]  bits;               // t-5
  logic [1:0]  lane_bits;          // t-1
  logic [16:0] carrier_phase;      // t-7
  logic        carrier_restart;    // t-2
  logic [31:0] carrier;            // t-1
  logic [31:0] carrier_prev;

  // FIFO READ
  pbg_sram_fifo u_fifo (
    .wclk      (clk_bb),
    .rclk      (gclk),
    .scan_en   (scan_en),
    .wen_in    (fifo_wen),
    .ren_in    (fifo_read),
    .waddr_in  (fifo_waddr),
    .raddr_in  (fifo_raddr),
    .wdata_in  (fifo_wdata),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (fifo_rdata)
  );

  pbg_ingress_read u_ingress_read (
    .clk          (gclk),
    .rst          (rst),
    .slot         (slot),
    .fifo_ren     (fifo_ren),
    .restart      (restart),
    .fifo_read    (fifo_read),
    .fifo_rdata   (fifo_rdata),
    .pair_write   (pair_write),
    .pair_valid   (pair_valid),
    .pair_restart (pair_restart),
    .pair         (pair),
    .parity_err   (parity_err)
  );

  // COARSE DELAY
  // Both memories are accessed at every edge, written at the slot edges and read in between.
  pbg_sram_env u_delay_env (
    .clk     (gclk),
    .scan_en (scan_en),
    .ce_in   (1'b1),
    .we_in   (memory_write),
    .addr_in (memory_address),
    .wd_in   (envelope_wdata),
    .rd_out  (envelope_rdata)
  );

  pbg_sram_phase u_delay_phase (
    .clk     (gclk),
    .scan_en (scan_en),
    .ce_in   (1'b1),
    .we_in   (memory_write),
    .addr_in (memory_address),
    .wd_in   (phase_wdata),
    .rd_out  (phase_rdata)
  );

  pbg_coarse_delay u_coarse_delay (
    .clk                 (gclk),
    .rst                 (rst),
    .pair_write          (pair_write),
    .pair_valid          (pair_valid),
    .pair_restart        (pair_restart),
    .pair                (pair),
    .coarse              (coarse),
    .memory_write        (memory_write),
    .memory_address      (memory_address),
    .envelope_wdata      (envelope_wdata),
    .phase_wdata         (phase_wdata),
    .envelope_rdata      (envelope_rdata),
    .phase_rdata         (phase_rdata),
    .sample_envelope     (sample_envelope),
    .sample_phase        (sample_phase),
    .sample_restart      (sample_restart),
    .sample_restart_next (sample_restart_next)
  );

  // ENVELOPE PATH
  pbg_fir #(
    .FIR_TAPS (FIR_TAPS)
  ) u_fir (
    .clk          (gclk),
    .coef_load    (coef_load),
    .coef         (coef),
    .sample       (sample_envelope),
    .restart_next (sample_restart_next),
    .level0_q     (level0),
    .level1_q     (level1),
    .level_sum_q  (level_sum)
  );

  pbg_delay #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_level_restart (
    .clk      (gclk),
    .rst      (rst),
    .data_in  (sample_restart),
    .data_out (level_restart)
  );

  pbg_dsm u_dsm (
    .clk       (gclk),
    .rst       (rst),
    .clear     (level_restart),
    .level0    (level0),
    .level1    (level1),
    .level_sum (level_sum),
    .bits_q    (bits)
  );

  pbg_delay #(
    .WIDTH  (2),
    .STAGES (4)
  ) u_bits_delay (
    .clk      (gclk),
    .rst      (1'b0),
    .data_in  (bits),
    .data_out (lane_bits)
  );

  // PHASE PATH
  pbg_delay #(
    .WIDTH  (17),
    .STAGES (3)
  ) u_phase_delay (
    .clk      (gclk),
    .rst      (1'b0),
    .data_in  (sample_phase),
    .data_out (carrier_phase)
  );

  pbg_delay #(
    .WIDTH  (1),
    .STAGES (5)
  ) u_carrier_restart (
    .clk      (gclk),
    .rst      (rst),
    .data_in  (level_restart),
    .data_out (carrier_restart)
  );

  pbg_carrier u_carrier (
    .clk            (gclk),
    .phase          (carrier_phase),
    .beam           (beam),
    .carrier_base   (carrier_base),
    .carrier_freq   (carrier_freq),
    .restart        (carrier_restart),
    .carrier_q      (carrier),
    .carrier_prev_q (carrier_prev)
  );

  // ALIGNER AND LANE
  pbg_aligner u_aligner (
    .clk_tx       (clk_tx),
    .clk          (gclk),
    .rst          (rst),
    .active       (active),
    .slot         (slot),
    .restart      (restart),
    .fine         (fine),
    .carrier      (carrier),
    .carrier_prev (carrier_prev),
    .bits         (lane_bits),
    .lane_q       (lane)
  );

endmodule
