// ============================================================================
// mrr_update_engine.sv
// Batch check, master-table write and update bus
// ============================================================================

module mrr_update_engine
  import mrr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_pulse,
  input  logic [31:0] write_data,
  input  logic        sel_control,
  input  logic        sel_range_base,
  input  logic        sel_range_limit,
  input  logic        sel_commit,
  input  logic        sel_stage,
  output logic        stage_write_en,
  output logic [1:0]  control,
  output logic [31:0] status,
  output logic [31:0] range_base,
  output logic [31:0] range_limit,

  input  logic        clearing,

  output logic [3:0]  stage_entry,
  input  logic [9:0]  stage_slot,
  input  logic [31:0] stage_base,
  input  logic [63:0] stage_record,

  output logic        master_read_req,
  input  logic        master_read_grant,
  input  logic        master_read_valid,
  input  logic [63:0] master_read_word,
  output logic        master_write_req,
  input  logic        master_write_grant,
  output logic [9:0]  master_slot,
  output logic [63:0] master_write_data,

  output logic        upd_valid,
  output logic [2:0]  upd_cmd,
  output logic [9:0]  upd_index,
  output logic [63:0] upd_data,
  output logic        upd_reserve
);

  // --------------------------------------------------------------------------
  // Encodings
  // --------------------------------------------------------------------------

  localparam logic [2:0] CAUSE_NONE      = 3'd0;
  localparam logic [2:0] CAUSE_COUNT     = 3'd1;
  localparam logic [2:0] CAUSE_SLOT      = 3'd2;
  localparam logic [2:0] CAUSE_BASE      = 3'd3;
  localparam logic [2:0] CAUSE_LIMIT     = 3'd4;
  localparam logic [2:0] CAUSE_OLD_LIMIT = 3'd5;

  localparam int STEP_BASE    = 0;
  localparam int STEP_RESERVE = RMW_GAP;
  localparam int STEP_RECORD  = RMW_GAP + 1;

  typedef enum logic [3:0] {
    IDLE,
    START,
    CHECK_SELECT,
    CHECK_LOAD,
    CHECK_READ,
    CHECK_BASE,
    CHECK_LIMIT,
    CHECK_OLD,
    CHECK_DECIDE,
    SEND_RANGE,
    DRAIN,
    WRITE_SELECT,
    WRITE_LOAD,
    WRITE_MASTER,
    WRITE_SLICES,
    SEND_RELEASE
  } engine_state_t;

  engine_state_t state;

  // --------------------------------------------------------------------------
  // Registers seen by software
  // --------------------------------------------------------------------------

  logic             batch_active;
  logic             done;
  logic             rejected;
  logic [2:0]       cause;
  logic             refused;
  logic             control_pending;
  logic [GEN_W-1:0] generation;
  logic [3:0]       fail_entry;

  assign batch_active   = (state != IDLE);
  assign stage_write_en = write_pulse && sel_stage && !batch_active;

  assign status = {12'd0,
                   fail_entry,
                   2'd0,
                   generation,
                   control_pending,
                   refused,
                   cause,
                   rejected,
                   done,
                   batch_active | clearing};

  // --------------------------------------------------------------------------
  // Range compare on the probe
  // --------------------------------------------------------------------------

  logic [PAGE_W-1:0] probe;
  logic              probe_below;
  logic              probe_above;
  logic              probe_outside;
  logic              slot_in_table;

  mrr_compare_tree #(.WIDTH(PAGE_W)) u_probe_low (
    .a       (range_base),
    .b       (probe),
    .greater (probe_below),
    .equal   ()
  );

  mrr_compare_tree #(.WIDTH(PAGE_W)) u_probe_high (
    .a       (probe),
    .b       (range_limit),
    .greater (probe_above),
    .equal   ()
  );

  assign probe_outside = probe_below | probe_above;

  logic [9:0]        current_slot;
  logic [PAGE_W-1:0] current_base;
  logic [63:0]       current_record;

  mrr_compare_tree #(.WIDTH(12)) u_slot_capacity (
    .a       (12'(CAPACITY)),
    .b       ({2'b00, current_slot}),
    .greater (slot_in_table),
    .equal   ()
  );

  // --------------------------------------------------------------------------
  // Batch sequence
  // --------------------------------------------------------------------------

  logic [4:0]       count;
  logic [3:0]       entry;
  logic [3:0]       last_entry;
  logic [7:0]       drain_left;
  logic [3:0]       step;
  logic             slot_fail;
  logic             base_fail;
  logic             limit_fail;
  logic             old_fail;
  logic             old_valid;
  logic             third_level;
  logic [GEN_W-1:0] next_generation;

  assign next_generation   = generation + GEN_W'(1);
  assign third_level       = (current_slot[3:0] != 4'd0);
  assign stage_entry       = entry;
  assign master_slot       = current_slot;
  assign master_write_data = current_record;
  assign master_read_req   = (state == CHECK_READ);
  assign master_write_req  = (state == WRITE_MASTER);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state           <= IDLE;
      done            <= 1'b0;
      rejected        <= 1'b0;
      cause           <= CAUSE_NONE;
      refused         <= 1'b0;
      control_pending <= 1'b0;
      control         <= '0;
      generation      <= '0;
      fail_entry      <= '0;
      range_base      <= '0;
      range_limit     <= '0;
      count           <= '0;
      entry           <= '0;
      last_entry      <= '0;
      drain_left      <= '0;
      step            <= '0;
      upd_valid       <= 1'b0;
      upd_reserve     <= 1'b0;
      upd_cmd         <= '0;
      upd_index       <= '0;
      upd_data        <= '0;
    end else begin
      upd_valid   <= 1'b0;
      upd_reserve <= 1'b0;

      case (state)

        // control goes out only between batches
        IDLE: begin
          if (control_pending) begin
            upd_valid       <= 1'b1;
            upd_cmd         <= CMD_CONTROL;
            upd_index       <= '0;
            upd_data        <= {62'd0, control};
            control_pending <= 1'b0;
          end
        end

        // A commit written during the clear after reset starts once the
        // master table holds zeros.
        START: begin
          if (!clearing) begin
            entry      <= '0;
            last_entry <= 4'(count - 5'd1);
            if (count == 5'd0 || (count[4] && count[3:0] != 4'd0)) begin
              rejected   <= 1'b1;
              cause      <= CAUSE_COUNT;
              fail_entry <= '0;
              state      <= IDLE;
            end else begin
              state      <= CHECK_SELECT;
            end
          end
        end

        // entry checks, each entry selected a cycle ahead of its load
        CHECK_SELECT: begin
          state <= CHECK_LOAD;
        end

        CHECK_LOAD: begin
          state <= CHECK_READ;
        end

        CHECK_READ: begin
          if (master_read_grant) begin
            state <= CHECK_BASE;
          end
        end

        CHECK_BASE: begin
          state <= CHECK_LIMIT;
        end

        CHECK_LIMIT: begin
          if (master_read_valid) begin
            state <= CHECK_OLD;
          end
        end

        CHECK_OLD: begin
          state <= CHECK_DECIDE;
        end

        CHECK_DECIDE: begin
          if (slot_fail || base_fail || limit_fail || old_fail) begin
            rejected   <= 1'b1;
            fail_entry <= entry;
            state      <= IDLE;
            if (slot_fail) begin
              cause <= CAUSE_SLOT;
            end else if (base_fail) begin
              cause <= CAUSE_BASE;
            end else if (limit_fail) begin
              cause <= CAUSE_LIMIT;
            end else begin
              cause <= CAUSE_OLD_LIMIT;
            end
          end else if (entry == last_entry) begin
            state <= SEND_RANGE;
          end else begin
            entry <= entry + 4'd1;
            state <= CHECK_SELECT;
          end
        end

        // hold and drain
        SEND_RANGE: begin
          upd_valid  <= 1'b1;
          upd_cmd    <= CMD_RANGE;
          upd_index  <= '0;
          upd_data   <= {range_limit, range_base};
          entry      <= '0;
          drain_left <= 8'(DRAIN_CYCLES - 1);
          state      <= DRAIN;
        end

        DRAIN: begin
          drain_left <= drain_left - 8'd1;
          if (drain_left == 8'd0) begin
            state <= WRITE_SELECT;
          end
        end

        // entry writes
        WRITE_SELECT: begin
          state <= WRITE_LOAD;
        end

        WRITE_LOAD: begin
          state <= WRITE_MASTER;
        end

        WRITE_MASTER: begin
          if (master_write_grant) begin
            step  <= '0;
            state <= WRITE_SLICES;
          end
        end

        // Once started, the slice sequence of an entry runs without a stall,
        // so the reserve bubbles keep their fixed distance from the commands.
        WRITE_SLICES: begin
          step <= step + 4'd1;
          if (step == 4'(STEP_BASE)) begin
            upd_valid   <= 1'b1;
            upd_cmd     <= CMD_BASE;
            upd_index   <= current_slot;
            upd_data    <= {32'd0, current_base};
            upd_reserve <= third_level;
          end
          if (step == 4'(STEP_RESERVE)) begin
            upd_reserve <= third_level;
          end
          if (step == 4'(STEP_RECORD)) begin
            upd_valid   <= 1'b1;
            upd_cmd     <= CMD_RECORD;
            upd_index   <= current_slot;
            upd_data    <= current_record;
            upd_reserve <= 1'b1;
            if (entry == last_entry) begin
              state <= SEND_RELEASE;
            end else begin
              entry <= entry + 4'd1;
              state <= WRITE_SELECT;
            end
          end
        end

        SEND_RELEASE: begin
          upd_valid  <= 1'b1;
          upd_cmd    <= CMD_RELEASE;
          upd_index  <= '0;
          upd_data   <= {58'd0, next_generation};
          generation <= next_generation;
          done       <= 1'b1;
          state      <= IDLE;
        end

        default: begin
          state <= IDLE;
        end

      endcase

      // register writes
      if (write_pulse && sel_control) begin
        control         <= write_data[1:0];
        control_pending <= 1'b1;
      end

      if (write_pulse && (sel_range_base || sel_range_limit || sel_stage || sel_commit)
          && batch_active) begin
        refused <= 1'b1;
      end

      if (write_pulse && sel_range_base && !batch_active) begin
        range_base <= write_data;
      end

      if (write_pulse && sel_range_limit && !batch_active) begin
        range_limit <= write_data;
      end

      if (write_pulse && sel_commit && !batch_active) begin
        count      <= write_data[4:0];
        done       <= 1'b0;
        rejected   <= 1'b0;
        cause      <= CAUSE_NONE;
        fail_entry <= '0;
        refused    <= 1'b0;
        state      <= START;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Entry and check datapath
  // --------------------------------------------------------------------------

  // The record's generation field is replaced as the entry is loaded for
  // writing, so the master table and the slices get the same word.
  always_ff @(posedge clk) begin
    if (state == CHECK_LOAD) begin
      current_slot   <= stage_slot;
      current_base   <= stage_base;
      current_record <= stage_record;
    end
    if (state == WRITE_LOAD) begin
      current_slot   <= stage_slot;
      current_base   <= stage_base;
      current_record <= {stage_record[REC_VALID_BIT],
                         next_generation,
                         stage_record[REC_GEN_LSB-1:0]};
    end

    if (state == CHECK_READ) begin
      probe <= current_base;
    end
    if (state == CHECK_BASE) begin
      base_fail <= probe_outside;
      slot_fail <= !slot_in_table;
      probe     <= current_record[REC_LIMIT_LSB+:PAGE_W];
    end
    if (state == CHECK_LIMIT) begin
      limit_fail <= probe_outside;
    end
    if (state == CHECK_LIMIT && master_read_valid) begin
      probe     <= master_read_word[REC_LIMIT_LSB+:PAGE_W];
      old_valid <= master_read_word[REC_VALID_BIT];
    end
    if (state == CHECK_OLD) begin
      old_fail <= old_valid && probe_outside;
    end
  end

endmodule
