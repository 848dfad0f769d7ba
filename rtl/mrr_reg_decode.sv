// ============================================================================
// mrr_reg_decode.sv
// Core-side register access sequence and decode
// ============================================================================

module mrr_reg_decode
  import mrr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_ready,

  input  logic        request_seen,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        ack_core,
  output logic [31:0] rdata_core,

  output logic        write_pulse,
  output logic [31:0] write_data,
  output logic        sel_control,
  output logic        sel_range_base,
  output logic        sel_range_limit,
  output logic        sel_commit,
  output logic        sel_stage,
  output logic [3:0]  stage_entry,
  output logic [1:0]  stage_field,
  input  logic [31:0] stage_read_data,

  input  logic [1:0]  control,
  input  logic [31:0] status,
  input  logic [31:0] range_base,
  input  logic [31:0] range_limit,
  input  logic [31:0] log_pointer,
  input  logic [31:0] log_drops,

  output logic        master_read_req,
  output logic [9:0]  master_read_slot,
  input  logic        master_read_valid,
  input  logic [63:0] master_read_word,
  output logic        log_read_req,
  output logic [7:0]  log_read_index,
  input  logic        log_read_valid,
  input  logic [63:0] log_read_word
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [31:0] ID_VALUE        = 32'h4D52_0100;

  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_CAPACITY    = 16'h0004;
  localparam logic [15:0] ADDR_CONTROL     = 16'h0008;
  localparam logic [15:0] ADDR_STATUS      = 16'h000C;
  localparam logic [15:0] ADDR_RANGE_BASE  = 16'h0010;
  localparam logic [15:0] ADDR_RANGE_LIMIT = 16'h0014;
  localparam logic [15:0] ADDR_COMMIT      = 16'h0018;
  localparam logic [15:0] ADDR_LOG_POINTER = 16'h0020;
  localparam logic [15:0] ADDR_LOG_DROPS   = 16'h0024;

  // --------------------------------------------------------------------------
  // Access sequence
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    EXECUTE,
    WAIT_WORD,
    FINISH,
    ACKNOWLEDGE
  } access_state_t;

  access_state_t state;

  logic [15:0] addr_q;
  logic        we_q;

  logic sel_id;
  logic sel_capacity;
  logic sel_status;
  logic sel_log_pointer;
  logic sel_log_drops;
  logic sel_master_low;
  logic sel_log_low;
  logic sel_high;

  logic [31:0] stage_word;
  logic [31:0] simple_rdata;
  logic [63:0] word_latch;

  assign stage_entry      = addr_q[7:4];
  assign stage_field      = addr_q[3:2];
  assign master_read_slot = addr_q[12:3];
  assign log_read_index   = addr_q[10:3];

  // Address, data and direction are stable while reg_req is 1, and are
  // captured on the first edge in IDLE at which the synchronised request is
  // seen. The synchroniser samples reg_req at every edge, and once reg_req
  // falls it stays 0 for at least one reg_clk cycle, longer than two clk
  // cycles. An access therefore goes on only while request_seen stays 1:
  // when it is seen at 0 in any state before ACKNOWLEDGE, the access ends
  // with no effect. A write is performed in FINISH, when the request has
  // been seen at 1 on every edge up to one edge after the capture, so the
  // lines captured were presented with reg_req at 1.
  always_ff @(posedge clk) begin
    if (state == IDLE && request_seen) begin
      addr_q     <= reg_addr;
      we_q       <= reg_we;
      write_data <= reg_wdata;
    end
  end

  // Read data has no reset. reg_clk may capture it up to two of its edges
  // after the acknowledge was sampled, which can fall after the core reset,
  // so it is held until the next access is acknowledged.
  always_ff @(posedge clk) begin
    if (state == FINISH && request_seen) begin
      if (we_q) begin
        rdata_core <= '0;
      end else begin
        rdata_core <= simple_rdata
                    | ({32{sel_master_low | sel_log_low}} & word_latch[31:0])
                    | ({32{sel_high}}                     & word_latch[63:32]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state           <= IDLE;
      ack_core        <= 1'b0;
      write_pulse     <= 1'b0;
      master_read_req <= 1'b0;
      log_read_req    <= 1'b0;
      stage_word      <= '0;
      simple_rdata    <= '0;
      word_latch      <= '0;
      sel_id          <= 1'b0;
      sel_capacity    <= 1'b0;
      sel_control     <= 1'b0;
      sel_status      <= 1'b0;
      sel_range_base  <= 1'b0;
      sel_range_limit <= 1'b0;
      sel_commit      <= 1'b0;
      sel_log_pointer <= 1'b0;
      sel_log_drops   <= 1'b0;
      sel_stage       <= 1'b0;
      sel_master_low  <= 1'b0;
      sel_log_low     <= 1'b0;
      sel_high        <= 1'b0;
    end else begin
      write_pulse     <= 1'b0;
      master_read_req <= 1'b0;
      log_read_req    <= 1'b0;

      case (state)

        IDLE: begin
          if (request_seen && port_ready) begin
            state <= DECODE;
          end
        end

        // register selects
        DECODE: begin
          sel_id          <= (addr_q == ADDR_ID);
          sel_capacity    <= (addr_q == ADDR_CAPACITY);
          sel_control     <= (addr_q == ADDR_CONTROL);
          sel_status      <= (addr_q == ADDR_STATUS);
          sel_range_base  <= (addr_q == ADDR_RANGE_BASE);
          sel_range_limit <= (addr_q == ADDR_RANGE_LIMIT);
          sel_commit      <= (addr_q == ADDR_COMMIT);
          sel_log_pointer <= (addr_q == ADDR_LOG_POINTER);
          sel_log_drops   <= (addr_q == ADDR_LOG_DROPS);
          sel_stage       <= (addr_q[15:8] == 8'h01) && (addr_q[1:0] == 2'b00);
          sel_master_low  <= (addr_q[15:13] == 3'b010) && (addr_q[2:0] == 3'b000);
          sel_log_low     <= (addr_q[15:11] == 5'b10000) && (addr_q[2:0] == 3'b000);
          sel_high        <= ((addr_q[15:13] == 3'b010) || (addr_q[15:11] == 5'b10000))
                             && (addr_q[2:0] == 3'b100);
          stage_word      <= stage_read_data;
          state           <= request_seen ? EXECUTE : IDLE;
        end

        EXECUTE: begin
          if (!request_seen) begin
            state <= IDLE;
          end else begin
            master_read_req <= !we_q && sel_master_low;
            log_read_req    <= !we_q && sel_log_low;

            simple_rdata <= ({32{sel_id}}           & ID_VALUE)
                          | ({32{sel_capacity}}     & 32'(CAPACITY))
                          | ({32{sel_control}}      & {30'd0, control})
                          | ({32{sel_status}}       & status)
                          | ({32{sel_range_base}}   & range_base)
                          | ({32{sel_range_limit}}  & range_limit)
                          | ({32{sel_log_pointer}}  & log_pointer)
                          | ({32{sel_log_drops}}    & log_drops)
                          | ({32{sel_stage}}        & stage_word);

            if (!we_q && (sel_master_low || sel_log_low)) begin
              state <= WAIT_WORD;
            end else begin
              state <= FINISH;
            end
          end
        end

        // Register reads own the SRAM ports, so the word returns after a
        // fixed two cycles. A word that returns after the access has ended
        // is not taken.
        WAIT_WORD: begin
          if (!request_seen) begin
            state <= IDLE;
          end else begin
            if (master_read_valid) begin
              word_latch <= master_read_word;
              state      <= FINISH;
            end
            if (log_read_valid) begin
              word_latch <= log_read_word;
              state      <= FINISH;
            end
          end
        end

        // The write and the acknowledge, on one edge, only for a request
        // that is still seen
        FINISH: begin
          if (request_seen) begin
            write_pulse <= we_q;
            ack_core    <= 1'b1;
            state       <= ACKNOWLEDGE;
          end else begin
            state       <= IDLE;
          end
        end

        ACKNOWLEDGE: begin
          if (!request_seen || !port_ready) begin
            ack_core <= 1'b0;
            state    <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end

      endcase
    end
  end

endmodule
