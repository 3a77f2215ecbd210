// Shared unit: registers, radio-state loader, memories, read control and carrier.
module pbg_common #(
  parameter int FIR_TAPS = 4
) (
  input  logic                        clk_tx,              // ungated: port, slot and synchronizer flops
  input  logic                        gclk,                // common gated clock
  input  logic                        rst,
  input  logic                        scan_en,
  // Radio state
  input  logic                        radio_strobe,
  input  logic [5:0]                  radio_state,
  // Register port, held on clk_cfg
  input  logic                        request,
  input  logic                        request_write,
  input  logic [15:2]                 request_address,
  input  logic [31:0]                 request_data,
  output logic                        acknowledge,
  output logic [31:0]                 read_data,
  // FIFO pointers
  input  logic [6:0]                  write_pointer_gray,  // clk_bb
  input  logic                        flush,               // clk_bb
  output logic [6:0]                  read_pointer_gray,
  // Enables and clock gating
  input  logic [3:0]                  chain_active,        // applied enables
  output logic                        enable_load,
  output logic [3:0]                  enable_value,
  output logic                        busy,
  // Chains
  output logic                        slot,
  output logic                        fifo_read,
  output logic [5:0]                  fifo_address,
  output logic [3:0]                  restart,
  output logic [3:0][7:0]             coarse,
  output logic [3:0][4:0]             fine,
  output logic [3:0][16:0]            beam,
  output logic [31:0]                 carrier_base,
  output logic [31:0]                 carrier_freq,
  output logic                        coefficient_load,
  output logic [3:0][32*FIR_TAPS-1:0] coefficients,
  input  logic [3:0]                  parity_error
);

  // UNGATED FLOPS
  // The slot phase runs on the free clock, so the cadence keeps its parity
  // while the common gate is closed.
  logic       strobe_q;
  logic [5:0] state_q;
  logic       slot_q;
  logic       request_sync;
  logic       flush_sync;

  always_ff @(posedge clk_tx) begin
    if (rst) begin
      strobe_q <= 1'b0;
    end else begin
      strobe_q <= radio_strobe;
    end
  end

  always_ff @(posedge clk_tx) begin
    state_q <= radio_state;
  end

  always_ff @(posedge clk_tx) begin
    if (rst) begin
      slot_q <= 1'b1;
    end else begin
      slot_q <= ~slot_q;
    end
  end

  pbg_sync #(.WIDTH(1)) u_sync_request (
    .clk (clk_tx),
    .d   (request),
    .q   (request_sync)
  );

  pbg_sync #(.WIDTH(1)) u_sync_flush (
    .clk (clk_tx),
    .d   (flush),
    .q   (flush_sync)
  );

  // WRITE POINTER SYNCHRONIZER
  logic [6:0] write_pointer_sync;

  pbg_sync #(.WIDTH(7)) u_sync_write_pointer (
    .clk (gclk),
    .d   (write_pointer_gray),
    .q   (write_pointer_sync)
  );

  // REGISTERS
  logic             access_pending;
  logic [3:0]       enable;
  logic [31:0]      frequency;
  logic [5:0]       start_level;
  logic [3:0][16:0] pending_beam;
  logic [3:0][16:0] applied_beam;
  logic [31:0]      applied_frequency;
  logic [5:0]       applied_index;
  logic             load_outstanding;
  logic             superseded;
  logic             underflow;
  logic             running;
  logic             memory_request;
  logic             memory_write;
  logic             memory_coefficient;
  logic [1:0]       memory_table;
  logic [6:0]       memory_address;
  logic [27:0]      table_write_data;
  logic [63:0]      coefficient_write_data;
  logic [3:0][27:0] table_read_data;
  logic [63:0]      coefficient_read_data;

  pbg_regs u_regs (
    .clk                    (gclk),
    .rst                    (rst),
    .reset_done             (~rst),
    .request_sync           (request_sync),
    .request_write          (request_write),
    .request_address        (request_address),
    .request_data           (request_data),
    .acknowledge            (acknowledge),
    .read_data              (read_data),
    .access_pending         (access_pending),
    .enable                 (enable),
    .frequency              (frequency),
    .start_level            (start_level),
    .beam                   (pending_beam),
    .applied_enable         (chain_active),
    .applied_index          (applied_index),
    .applied_frequency      (applied_frequency),
    .applied_beam           (applied_beam),
    .load_outstanding       (load_outstanding),
    .superseded             (superseded),
    .underflow              (underflow),
    .parity_error           (parity_error),
    .running                (running),
    .memory_request         (memory_request),
    .memory_write           (memory_write),
    .memory_coefficient     (memory_coefficient),
    .memory_table           (memory_table),
    .memory_address         (memory_address),
    .table_write_data       (table_write_data),
    .coefficient_write_data (coefficient_write_data),
    .table_read_data        (table_read_data),
    .coefficient_read_data  (coefficient_read_data)
  );

  // LOADER
  logic [3:0]  table_enable;
  logic [3:0]  table_write;
  logic [5:0]  table_address;
  logic [27:0] table_data;
  logic        coefficient_enable;
  logic        coefficient_write;
  logic [6:0]  coefficient_address;
  logic [63:0] coefficient_data;

  pbg_loader #(.FIR_TAPS(FIR_TAPS)) u_loader (
    .clk                    (gclk),
    .rst                    (rst),
    .strobe                 (strobe_q),
    .state_index            (state_q),
    .enable                 (enable),
    .frequency              (frequency),
    .beam                   (pending_beam),
    .memory_request         (memory_request),
    .memory_write           (memory_write),
    .memory_coefficient     (memory_coefficient),
    .memory_table           (memory_table),
    .memory_address         (memory_address),
    .table_write_data       (table_write_data),
    .coefficient_write_data (coefficient_write_data),
    .table_enable           (table_enable),
    .table_write            (table_write),
    .table_address          (table_address),
    .table_data             (table_data),
    .table_read_data        (table_read_data),
    .coefficient_enable     (coefficient_enable),
    .coefficient_write      (coefficient_write),
    .coefficient_address    (coefficient_address),
    .coefficient_data       (coefficient_data),
    .coefficient_read_data  (coefficient_read_data),
    .enable_load            (enable_load),
    .enable_value           (enable_value),
    .coarse                 (coarse),
    .fine                   (fine),
    .applied_beam           (applied_beam),
    .applied_frequency      (applied_frequency),
    .applied_index          (applied_index),
    .coefficient_load       (coefficient_load),
    .coefficients           (coefficients),
    .outstanding            (load_outstanding),
    .superseded             (superseded)
  );

  // MEMORIES
  pbg_sram_state u_state0 (
    .clk     (gclk),
    .scan_en (scan_en),
    .ce_in   (table_enable[0]),
    .we_in   (table_write[0]),
    .addr_in (table_address),
    .wd_in   (table_data),
    .rd_out  (table_read_data[0])
  );

  pbg_sram_state u_state1 (
    .clk     (gclk),
    .scan_en (scan_en),
    .ce_in   (table_enable[1]),
    .we_in   (table_write[1]),
    .addr_in (table_address),
    .wd_in   (table_data),
    .rd_out  (table_read_data[1])
  );

  pbg_sram_state u_state2 (
    .clk     (gclk),
    .scan_en (scan_en),
    .ce_in   (table_enable[2]),
    .we_in   (table_write[2]),
    .addr_in (table_address),
    .wd_in   (table_data),
    .rd_out  (table_read_data[2])
  );

  pbg_sram_state u_state3 (
    .clk     (gclk),
    .scan_en (scan_en),
    .ce_in   (table_enable[3]),
    .we_in   (table_write[3]),
    .addr_in (table_address),
    .wd_in   (table_data),
    .rd_out  (table_read_data[3])
  );

  pbg_sram_coef u_coef (
    .clk     (gclk),
    .scan_en (scan_en),
    .ce_in   (coefficient_enable),
    .we_in   (coefficient_write),
    .addr_in (coefficient_address),
    .wd_in   (coefficient_data),
    .rd_out  (coefficient_read_data)
  );

  // READ CONTROL
  logic stream_start;
  logic read_busy;

  pbg_read_ctrl u_read_ctrl (
    .clk                (gclk),
    .rst                (rst),
    .slot               (slot_q),
    .flush              (flush_sync),
    .write_pointer_sync (write_pointer_sync),
    .start_level        (start_level),
    .enable_load        (enable_load),
    .enable_value       (enable_value),
    .chain_active       (chain_active),
    .fifo_read          (fifo_read),
    .fifo_address       (fifo_address),
    .restart            (restart),
    .read_pointer_gray  (read_pointer_gray),
    .running            (running),
    .underflow          (underflow),
    .stream_start       (stream_start),
    .busy               (read_busy)
  );

  // CARRIER
  pbg_carrier_acc u_carrier (
    .clk               (gclk),
    .rst               (rst),
    .stream_start      (stream_start),
    .applied_frequency (applied_frequency),
    .carrier_base      (carrier_base),
    .carrier_freq      (carrier_freq)
  );

  assign slot = slot_q;
  assign beam = applied_beam;
  assign busy = load_outstanding | access_pending | read_busy;

endmodule
