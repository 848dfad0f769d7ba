// ============================================================================
// mrr_denial_log.sv
// Denied-access log with per-slice queues
// ============================================================================

module mrr_denial_log
  import mrr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   rst_n_raw,

  input  logic [3:0]             log_valid,
  input  logic [3:0][LOG_W-1:0]  log_data,

  output logic                   clearing,

  input  logic                   reg_read_req,
  input  logic [7:0]             reg_read_index,
  output logic                   reg_read_valid,
  output logic [63:0]            read_word,

  output logic [31:0]            log_pointer,
  output logic [31:0]            log_drops
);

  localparam int SLICES = 4;

  // --------------------------------------------------------------------------
  // Slice queues
  // --------------------------------------------------------------------------

  logic [SLICES-1:0]            drop;
  logic [SLICES-1:0]            pop;
  logic [SLICES-1:0]            not_empty;
  logic [SLICES-1:0][LOG_W-1:0] head;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_queue
    mrr_log_queue u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .push_valid (log_valid[slice]),
      .push_data  (log_data[slice]),
      .drop       (drop[slice]),
      .pop        (pop[slice]),
      .not_empty  (not_empty[slice]),
      .head       (head[slice])
    );
  end

  // --------------------------------------------------------------------------
  // Round-robin pick
  // --------------------------------------------------------------------------

  logic [1:0] turn;
  logic [1:0] pick;
  logic       write_go;
  logic       clear_go;

  always_comb begin
    pick = turn;
    for (int offset = SLICES - 1; offset >= 0; offset--) begin
      if (not_empty[2'(turn + 2'(offset))]) begin
        pick = 2'(turn + 2'(offset));
      end
    end
  end

  // Register reads take the port first, then the clear, then the writer.
  assign clear_go = clearing && !reg_read_req;
  assign write_go = (|not_empty) && !reg_read_req && !clearing;

  always_comb begin
    pop = '0;
    if (write_go) begin
      pop[pick] = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Pointers and counts
  // --------------------------------------------------------------------------

  logic [7:0]  next_entry;
  logic        wrapped;
  logic [15:0] overwrites;
  logic [7:0]  clear_row;
  logic [2:0]  drops_now;
  logic [32:0] drops_sum;

  assign drops_sum   = {1'b0, log_drops} + {30'd0, drops_now};
  assign log_pointer = {overwrites, 8'd0, next_entry};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn       <= '0;
      next_entry <= '0;
      wrapped    <= 1'b0;
      overwrites <= '0;
      clearing   <= 1'b1;
      clear_row  <= '0;
      drops_now  <= '0;
      log_drops  <= '0;
    end else begin
      if (clear_go) begin
        clear_row <= clear_row + 8'd1;
        if (clear_row == 8'hFF) begin
          clearing <= 1'b0;
        end
      end

      if (write_go) begin
        turn       <= pick + 2'd1;
        next_entry <= next_entry + 8'd1;
        if (next_entry == 8'hFF) begin
          wrapped <= 1'b1;
        end
        if (wrapped && (overwrites != 16'hFFFF)) begin
          overwrites <= overwrites + 16'd1;
        end
      end

      drops_now <= 3'(drop[0]) + 3'(drop[1]) + 3'(drop[2]) + 3'(drop[3]);

      if (drops_sum[32]) begin
        log_drops <= '1;
      end else begin
        log_drops <= drops_sum[31:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // SRAM input flops
  // --------------------------------------------------------------------------

  logic             read_en;
  logic             write_en;
  logic [7:0]       row;
  logic [63:0]      write_data;
  logic [LOG_W-1:0] picked;

  assign picked = head[pick];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_en  <= 1'b0;
      write_en <= 1'b0;
    end else begin
      read_en  <= reg_read_req;
      write_en <= clear_go || write_go;
    end
  end

  // log entry with the slice number
  always_ff @(posedge clk) begin
    if (reg_read_req) begin
      row        <= reg_read_index;
    end else if (clearing) begin
      row        <= clear_row;
      write_data <= '0;
    end else begin
      row        <= next_entry;
      write_data <= {picked[61:56], pick, picked[55:0]};
    end
  end

  mrr_sram_rec u_log_sram (
    .clk     (clk),
    .rst_n   (rst_n_raw),
    .rd_en   (read_en),
    .rd_addr (row),
    .wr_en   (write_en),
    .wr_addr (row),
    .wr_data (write_data),
    .rd_data (read_word)
  );

  // --------------------------------------------------------------------------
  // Read return
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_read_valid <= 1'b0;
    end else begin
      reg_read_valid <= read_en;
    end
  end

endmodule
