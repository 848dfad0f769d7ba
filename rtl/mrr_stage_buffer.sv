// ============================================================================
// mrr_stage_buffer.sv
// Clock-gated staging buffer of sixteen batch entries
// ============================================================================

module mrr_stage_buffer (
  input  logic        clk,
  input  logic        test_mode,

  input  logic        write_en,
  input  logic [3:0]  write_entry,
  input  logic [1:0]  write_field,
  input  logic [31:0] write_data,

  input  logic [3:0]  read_entry,
  input  logic [1:0]  read_field,
  output logic [31:0] read_data,

  input  logic [3:0]  engine_entry,
  output logic [9:0]  engine_slot,
  output logic [31:0] engine_base,
  output logic [63:0] engine_record
);

  localparam int ENTRIES = 16;

  localparam logic [1:0] FIELD_SLOT     = 2'd0;
  localparam logic [1:0] FIELD_BASE     = 2'd1;
  localparam logic [1:0] FIELD_REC_LOW  = 2'd2;
  localparam logic [1:0] FIELD_REC_HIGH = 2'd3;

  logic [ENTRIES-1:0][9:0]  slot;
  logic [ENTRIES-1:0][31:0] base;
  logic [ENTRIES-1:0][31:0] record_low;
  logic [ENTRIES-1:0][31:0] record_high;

  // --------------------------------------------------------------------------
  // Entry storage, one clock gate a field
  // --------------------------------------------------------------------------

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry

    logic        entry_write;
    logic        slot_clk;
    logic        base_clk;
    logic        record_low_clk;
    logic        record_high_clk;
    logic [9:0]  slot_q;
    logic [31:0] base_q;
    logic [31:0] record_low_q;
    logic [31:0] record_high_q;

    assign entry_write = write_en && (write_entry == 4'(entry));

    mrr_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (entry_write && (write_field == FIELD_SLOT)),
      .test_mode (test_mode),
      .gated_clk (slot_clk)
    );

    mrr_clock_gate u_base_gate (
      .clk       (clk),
      .enable    (entry_write && (write_field == FIELD_BASE)),
      .test_mode (test_mode),
      .gated_clk (base_clk)
    );

    mrr_clock_gate u_record_low_gate (
      .clk       (clk),
      .enable    (entry_write && (write_field == FIELD_REC_LOW)),
      .test_mode (test_mode),
      .gated_clk (record_low_clk)
    );

    mrr_clock_gate u_record_high_gate (
      .clk       (clk),
      .enable    (entry_write && (write_field == FIELD_REC_HIGH)),
      .test_mode (test_mode),
      .gated_clk (record_high_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= write_data[9:0];
    end

    always_ff @(posedge base_clk) begin
      base_q <= write_data;
    end

    always_ff @(posedge record_low_clk) begin
      record_low_q <= write_data;
    end

    always_ff @(posedge record_high_clk) begin
      record_high_q <= write_data;
    end

    assign slot[entry]        = slot_q;
    assign base[entry]        = base_q;
    assign record_low[entry]  = record_low_q;
    assign record_high[entry] = record_high_q;

  end

  // --------------------------------------------------------------------------
  // Register read
  // --------------------------------------------------------------------------

  always_comb begin
    case (read_field)
      FIELD_SLOT:     read_data = {22'd0, slot[read_entry]};
      FIELD_BASE:     read_data = base[read_entry];
      FIELD_REC_LOW:  read_data = record_low[read_entry];
      default:        read_data = record_high[read_entry];
    endcase
  end

  // --------------------------------------------------------------------------
  // Engine read
  // --------------------------------------------------------------------------

  // The entry is decoded into one-hot selects a cycle ahead of the read, one
  // copy for each field, so that no select net spans the whole buffer. The
  // outputs follow engine_entry one cycle late.
  localparam int FIELDS = 4;

  logic [FIELDS-1:0][ENTRIES-1:0] select_q;

  always_ff @(posedge clk) begin
    for (int field = 0; field < FIELDS; field++) begin
      select_q[field] <= ENTRIES'(1) << engine_entry;
    end
  end

  always_comb begin
    engine_slot   = '0;
    engine_base   = '0;
    engine_record = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      engine_slot          |= {10{select_q[FIELD_SLOT][entry]}}     & slot[entry];
      engine_base          |= {32{select_q[FIELD_BASE][entry]}}     & base[entry];
      engine_record[31:0]  |= {32{select_q[FIELD_REC_LOW][entry]}}  & record_low[entry];
      engine_record[63:32] |= {32{select_q[FIELD_REC_HIGH][entry]}} & record_high[entry];
    end
  end

endmodule
