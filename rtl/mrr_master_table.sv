// ============================================================================
// mrr_master_table.sv
// Master record table in four banks and its port
// ============================================================================

module mrr_master_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_raw,
  output logic        clearing,

  input  logic        reg_read_req,
  input  logic [9:0]  reg_read_slot,
  output logic        reg_read_valid,

  input  logic        engine_read_req,
  output logic        engine_read_grant,
  output logic        engine_read_valid,
  input  logic        engine_write_req,
  output logic        engine_write_grant,
  input  logic [9:0]  engine_slot,
  input  logic [63:0] engine_write_data,

  output logic [63:0] read_word
);

  localparam int BANKS = 4;

  // --------------------------------------------------------------------------
  // Port arbitration
  // --------------------------------------------------------------------------

  // Register reads win over the clear and the engine, so a register access
  // has a fixed length. A losing request waits in its requester.
  logic       clear_go;
  logic [7:0] clear_row;

  assign clear_go           = clearing && !reg_read_req;
  assign engine_write_grant = engine_write_req && !reg_read_req && !clearing;
  assign engine_read_grant  = engine_read_req && !engine_write_req && !reg_read_req && !clearing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing  <= 1'b1;
      clear_row <= '0;
    end else if (clear_go) begin
      clear_row <= clear_row + 8'd1;
      if (clear_row == 8'hFF) begin
        clearing <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // SRAM input flops
  // --------------------------------------------------------------------------

  logic [BANKS-1:0] read_en;
  logic [BANKS-1:0] write_en;
  logic [7:0]       row;
  logic [63:0]      write_data;
  logic [1:0]       read_bank;
  logic             read_for_register;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_en  <= '0;
      write_en <= '0;
    end else begin
      read_en  <= '0;
      write_en <= '0;
      if (reg_read_req) begin
        read_en[reg_read_slot[1:0]] <= 1'b1;
      end else if (clear_go) begin
        write_en <= '1;
      end else if (engine_write_grant) begin
        write_en[engine_slot[1:0]] <= 1'b1;
      end else if (engine_read_grant) begin
        read_en[engine_slot[1:0]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reg_read_req) begin
      row               <= reg_read_slot[9:2];
      read_bank         <= reg_read_slot[1:0];
      read_for_register <= 1'b1;
    end else if (clearing) begin
      row               <= clear_row;
      write_data        <= '0;
    end else begin
      row               <= engine_slot[9:2];
      read_bank         <= engine_slot[1:0];
      read_for_register <= 1'b0;
      write_data        <= engine_write_data;
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  logic [BANKS-1:0][63:0] bank_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    mrr_sram_rec u_sram (
      .clk     (clk),
      .rst_n   (rst_n_raw),
      .rd_en   (read_en[bank]),
      .rd_addr (row),
      .wr_en   (write_en[bank]),
      .wr_addr (row),
      .wr_data (write_data),
      .rd_data (bank_data[bank])
    );
  end

  // --------------------------------------------------------------------------
  // Read return
  // --------------------------------------------------------------------------

  logic       word_valid;
  logic [1:0] word_bank;
  logic       word_for_register;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= |read_en;
    end
  end

  always_ff @(posedge clk) begin
    word_bank         <= read_bank;
    word_for_register <= read_for_register;
  end

  assign reg_read_valid    = word_valid && word_for_register;
  assign engine_read_valid = word_valid && !word_for_register;
  assign read_word         = bank_data[word_bank];

endmodule
