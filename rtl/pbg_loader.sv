// Radio-state loader: table reads, coefficient reads, queue and supersede, apply.
module pbg_loader #(
  parameter int FIR_TAPS = 4
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      strobe,              // strobe sampled at the edge before
  input  logic [5:0]                state_index,         // index sampled with it
  // Pending settings
  input  logic [3:0]                enable,
  input  logic [31:0]               frequency,
  input  logic [3:0][16:0]          beam,
  // Register-port access to the memories
  input  logic                      memory_request,
  input  logic                      memory_write,
  input  logic                      memory_coefficient,
  input  logic [1:0]                memory_table,
  input  logic [6:0]                memory_address,
  input  logic [27:0]               table_write_data,
  input  logic [63:0]               coefficient_write_data,
  // State tables
  output logic [3:0]                table_enable,
  output logic [3:0]                table_write,
  output logic [5:0]                table_address,
  output logic [27:0]               table_data,
  input  logic [3:0][27:0]          table_read_data,
  // Coefficient memory
  output logic                      coefficient_enable,
  output logic                      coefficient_write,
  output logic [6:0]                coefficient_address,
  output logic [63:0]               coefficient_data,
  input  logic [63:0]               coefficient_read_data,
  // Applied state
  output logic                      enable_load,         // the enables are applied at the next edge
  output logic [3:0]                enable_value,
  output logic [3:0][7:0]           coarse,
  output logic [3:0][4:0]           fine,
  output logic [3:0][16:0]          applied_beam,
  output logic [31:0]               applied_frequency,
  output logic [5:0]                applied_index,
  output logic                      coefficient_load,    // the coefficient edge is the next edge
  output logic [3:0][32*FIR_TAPS-1:0] coefficients,
  output logic                      outstanding,
  output logic                      superseded          // pulse
);

  localparam int ENTRIES = (FIR_TAPS + 1) / 2;   // coefficient entries of one chain
  localparam int READS   = 4 * ENTRIES;

  // READ ENGINE
  // Every load reads the coefficient memory from the edge after next. A load
  // with reads left beyond this edge's is superseded by the strobe, since a
  // load queued behind it would apply later than 12 cycles after its strobe.
  logic [3:0] reads_left_q;        // reads of the current load, this edge's included
  logic       reader_slot_q;       // holding registers of the current load
  logic       from_table_q;        // the next read takes its address from the table output
  logic       reading;
  logic       last_read;
  logic       new_slot;

  assign reading   = reads_left_q != 4'd0;
  assign last_read = reads_left_q == 4'd1;

  assign superseded = strobe & (reads_left_q >= 4'd2);
  assign new_slot   = superseded ? reader_slot_q : ~reader_slot_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      reads_left_q  <= '0;
      reader_slot_q <= 1'b0;
      from_table_q  <= 1'b0;
    end else if (strobe) begin
      reads_left_q  <= 4'(READS);
      reader_slot_q <= new_slot;
      from_table_q  <= 1'b1;
    end else if (reading) begin
      reads_left_q <= reads_left_q - 4'd1;
      from_table_q <= 1'b0;
    end
  end

  // HOLDING REGISTERS
  // Each load keeps its own table outputs from the edge after its table read
  // until its apply edge.
  logic             capture_q;
  logic             capture_slot_q;
  logic [3:0][7:0]  held_coarse_q [2];
  logic [3:0][4:0]  held_fine_q [2];
  logic [3:0][5:0]  held_fraction_q [2];
  logic [5:0]       held_index_q [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_q <= 1'b0;
    end else begin
      capture_q <= strobe;
    end
  end

  always_ff @(posedge clk) begin
    if (strobe) begin
      capture_slot_q         <= new_slot;
      held_index_q[new_slot] <= state_index;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_q) begin
      for (int chain = 0; chain < 4; chain++) begin
        held_coarse_q[capture_slot_q][chain]   <= table_read_data[chain][7:0];
        held_fraction_q[capture_slot_q][chain] <= table_read_data[chain][13:8];
        held_fine_q[capture_slot_q][chain]     <= table_read_data[chain][18:14];
      end
    end
  end

  // COEFFICIENT ADDRESS
  // The first read of each load takes chain 0's fraction straight from the
  // table output, so the table's clock-to-output, this multiplexer and the
  // coefficient macro's setup share one cycle. Every later read uses the
  // holding registers.
  logic [3:0] read_index;
  logic [1:0] read_chain;
  logic [6:0] read_entry;
  logic [5:0] fraction;
  logic [6:0] load_address;

  assign read_index = 4'(READS) - reads_left_q;
  assign read_chain = 2'(read_index / 4'(ENTRIES));
  assign read_entry = 7'(read_index % 4'(ENTRIES));
  assign fraction   = from_table_q ? table_read_data[0][13:8] : held_fraction_q[reader_slot_q][read_chain];

  assign load_address = 7'(ENTRIES) * {1'b0, fraction} + read_entry;

  // MEMORY PORTS
  // Register-port accesses are only issued while no load is outstanding.
  logic port_table;
  logic port_coefficient;

  assign port_table       = memory_request & ~memory_coefficient & ~strobe;
  assign port_coefficient = memory_request & memory_coefficient & ~reading;

  for (genvar chain = 0; chain < 4; chain++) begin : g_table
    assign table_enable[chain] = strobe | (port_table & (memory_table == 2'(chain)));
    assign table_write[chain]  = port_table & memory_write & (memory_table == 2'(chain));
  end

  assign table_address = strobe ? state_index : memory_address[5:0];
  assign table_data    = table_write_data;

  assign coefficient_enable  = reading | port_coefficient;
  assign coefficient_write   = port_coefficient & memory_write;
  assign coefficient_address = reading ? load_address : memory_address;
  assign coefficient_data    = coefficient_write_data;

  // SHADOW REGISTERS
  // Filled one edge after each read. A chain takes its set at the coefficient
  // edge, before the next load's first read lands here.
  logic             shadow_write_q;
  logic [3:0]       shadow_index_q;
  logic [63:0]      shadow_q [READS];

  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_write_q <= 1'b0;
    end else begin
      shadow_write_q <= reading;
    end
  end

  always_ff @(posedge clk) begin
    shadow_index_q <= read_index;
  end

  for (genvar entry = 0; entry < READS; entry++) begin : g_shadow
    always_ff @(posedge clk) begin
      if (shadow_write_q && shadow_index_q == 4'(entry)) begin
        shadow_q[entry] <= coefficient_read_data;
      end
    end
  end

  for (genvar chain = 0; chain < 4; chain++) begin : g_coefficients
    logic [64*ENTRIES-1:0] chain_set;

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
      assign chain_set[64*entry +: 64] = shadow_q[ENTRIES*chain+entry];
    end

    assign coefficients[chain] = chain_set[32*FIR_TAPS-1:0];
  end

  // APPLY
  logic             apply_q;
  logic             apply_slot_q;
  logic             coefficient_load_q;
  logic [3:0][7:0]  coarse_q;
  logic [3:0][4:0]  fine_q;
  logic [3:0][16:0] beam_q;
  logic [31:0]      frequency_q;
  logic [5:0]       index_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      apply_q            <= 1'b0;
      coefficient_load_q <= 1'b0;
    end else begin
      apply_q            <= last_read;
      coefficient_load_q <= apply_q;
    end
  end

  always_ff @(posedge clk) begin
    apply_slot_q <= reader_slot_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      coarse_q    <= '0;
      fine_q      <= '0;
      beam_q      <= '0;
      frequency_q <= '0;
      index_q     <= '0;
    end else if (apply_q) begin
      coarse_q    <= held_coarse_q[apply_slot_q];
      fine_q      <= held_fine_q[apply_slot_q];
      beam_q      <= beam;
      frequency_q <= frequency;
      index_q     <= held_index_q[apply_slot_q];
    end
  end

  assign enable_load       = apply_q;
  assign enable_value      = enable;
  assign coarse            = coarse_q;
  assign fine              = fine_q;
  assign applied_beam      = beam_q;
  assign applied_frequency = frequency_q;
  assign applied_index     = index_q;
  assign coefficient_load  = coefficient_load_q;
  assign outstanding       = strobe | reading | apply_q | coefficient_load_q;

endmodule
