// ============================================================================
// mrr_update_port.sv
// Update bus decode, range hold state and SRAM writes
// ============================================================================

module mrr_update_port
  import mrr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,

  input  logic                          upd_valid,
  input  logic [2:0]                    upd_cmd,
  input  logic [SLOT_W-1:0]             upd_index,
  input  logic [63:0]                   upd_data,
  input  logic                          upd_reserve,

  output logic                          reserve,
  output logic                          range_pending,
  output logic [PAGE_W-1:0]             range_base,
  output logic [PAGE_W-1:0]             range_limit,
  output logic                          range_load,
  output logic [PAGE_W-1:0]             range_next_base,
  output logic [PAGE_W-1:0]             range_next_limit,
  output logic                          lookup_enable,
  output logic [GEN_W-1:0]              generation,

  output logic [PAGE_W-1:0]             key_data,
  output logic                          slot0_write,
  output logic [ROOT_KEYS:1]            root_write,
  output logic [FANOUT*ROOT_KEYS-1:0]   second_write,

  output logic                          node_read,
  output logic [NODE_W-1:0]             node_read_addr,
  input  logic [255:0]                  node_data_a,
  input  logic [255:0]                  node_data_b,
  output logic                          node_write_a,
  output logic                          node_write_b,
  output logic [NODE_W-1:0]             node_write_addr,
  output logic [255:0]                  node_write_data,

  output logic [3:0]                    record_write,
  output logic [7:0]                    record_write_addr,
  output logic [63:0]                   record_write_data
);

  // --------------------------------------------------------------------------
  // Boundary register
  // --------------------------------------------------------------------------

  logic              cmd_valid;
  logic [2:0]        cmd;
  logic [SLOT_W-1:0] index;
  logic [63:0]       data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      reserve   <= 1'b0;
    end else begin
      cmd_valid <= upd_valid;
      reserve   <= upd_reserve;
    end
  end

  always_ff @(posedge clk) begin
    cmd   <= upd_cmd;
    index <= upd_index;
    data  <= upd_data;
  end

  // --------------------------------------------------------------------------
  // Command decode
  // --------------------------------------------------------------------------

  logic              is_range;
  logic              is_release;
  logic              is_record;
  logic              is_base;
  logic              is_control;
  logic [NODE_W-1:0] node;
  logic [3:0]        key;
  logic              upper_key;
  logic              node_key;
  logic [3:0]        key_less;

  assign is_range   = cmd_valid && cmd == CMD_RANGE;
  assign is_release = cmd_valid && cmd == CMD_RELEASE;
  assign is_record  = cmd_valid && cmd == CMD_RECORD;
  assign is_base    = cmd_valid && cmd == CMD_BASE;
  assign is_control = cmd_valid && cmd == CMD_CONTROL;

  assign node      = index[SLOT_W-1:4];
  assign key       = index[3:0];
  assign upper_key = is_base && key == '0;
  assign node_key  = is_base && key != '0;
  assign key_less  = key - 4'd1;

  // --------------------------------------------------------------------------
  // Range, generation and control
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      range_pending <= 1'b0;
      generation    <= '0;
      lookup_enable <= 1'b0;
    end else begin
      if (is_range)
        range_pending <= 1'b1;
      else if (is_release)
        range_pending <= 1'b0;

      if (is_release)
        generation <= data[GEN_W-1:0];

      if (is_control)
        lookup_enable <= data[CTRL_LOOKUP_EN_BIT];
    end
  end

  // The admit queue loads its range flags from the range a cycle before
  // the range registers take it
  assign range_load       = is_range;
  assign range_next_base  = data[PAGE_W-1:0];
  assign range_next_limit = data[2*PAGE_W-1:PAGE_W];

  // The range itself holds no state worth resetting, because the pending
  // flag qualifies it
  always_ff @(posedge clk) begin
    if (range_load) begin
      range_base  <= range_next_base;
      range_limit <= range_next_limit;
    end
  end

  // --------------------------------------------------------------------------
  // Upper-level keys
  // --------------------------------------------------------------------------

  assign key_data    = data[PAGE_W-1:0];
  assign slot0_write = upper_key && node == '0;

  always_comb begin
    root_write   = '0;
    second_write = '0;
    for (int parent = 0; parent < FANOUT; parent++) begin
      for (int child = 0; child < FANOUT; child++) begin
        if (upper_key && node == NODE_W'(parent * FANOUT + child)) begin
          if (child != 0)
            second_write[parent*ROOT_KEYS+child-1] = 1'b1;
          else if (parent != 0)
            root_write[parent] = 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Node read-modify-write
  // --------------------------------------------------------------------------

  // Stage s of the pipeline belongs to the cycle s after the boundary
  // register. The read request feeds the node SRAM address register, the
  // merge follows the read and the last stage drives the write.
  localparam int RMW_READ  = STAGE_AD_TO_NODE - 1;
  localparam int RMW_MERGE = STAGE_AD_TO_NODE + 1;
  localparam int RMW_WRITE = STAGE_AD_TO_NODE + RMW_GAP;

  logic [RMW_WRITE:1] rmw_valid;
  logic               rmw_upper [RMW_WRITE+1];
  logic [NODE_W-1:0]  rmw_node  [RMW_WRITE+1];
  logic [2:0]         rmw_lane  [RMW_WRITE+1];
  logic [PAGE_W-1:0]  rmw_key   [RMW_WRITE+1];

  assign rmw_upper[0] = key_less[3];
  assign rmw_node[0]  = node;
  assign rmw_lane[0]  = key_less[2:0];
  assign rmw_key[0]   = data[PAGE_W-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      rmw_valid <= '0;
    else
      rmw_valid <= {rmw_valid[RMW_WRITE-1:1], node_key};
  end

  always_ff @(posedge clk) begin
    for (int stage = 1; stage <= RMW_WRITE; stage++) begin
      rmw_upper[stage] <= rmw_upper[stage-1];
      rmw_node[stage]  <= rmw_node[stage-1];
      rmw_lane[stage]  <= rmw_lane[stage-1];
      rmw_key[stage]   <= rmw_key[stage-1];
    end
  end

  assign node_read      = rmw_valid[RMW_READ];
  assign node_read_addr = rmw_node[RMW_READ];

  // Merge the new key into the word read from its SRAM. Each lane is
  // written at a constant slice, selected by a compare with the lane, which
  // leaves synthesis a plain select for each lane and no variable-index
  // part-select.
  localparam int MERGE_LANES = 256 / PAGE_W;

  logic         merge_clk;
  logic [255:0] merge_read;
  logic [255:0] merge_word;

  mrr_clock_gate u_merge_gate (
    .clk       (clk),
    .enable    (rmw_valid[RMW_MERGE]),
    .test_mode (test_mode),
    .gated_clk (merge_clk)
  );

  assign merge_read = rmw_upper[RMW_MERGE] ? node_data_b : node_data_a;

  for (genvar lane = 0; lane < MERGE_LANES; lane++) begin : g_merge_lane
    assign merge_word[PAGE_W*lane +: PAGE_W] =
      (rmw_lane[RMW_MERGE] == 3'(lane)) ? rmw_key[RMW_MERGE]
                                        : merge_read[PAGE_W*lane +: PAGE_W];
  end

  always_ff @(posedge merge_clk) begin
    node_write_data <= merge_word;
  end

  assign node_write_a    = rmw_valid[RMW_WRITE] & ~rmw_upper[RMW_WRITE];
  assign node_write_b    = rmw_valid[RMW_WRITE] &  rmw_upper[RMW_WRITE];
  assign node_write_addr = rmw_node[RMW_WRITE];

  // --------------------------------------------------------------------------
  // Record write
  // --------------------------------------------------------------------------

  // The last stage is the SRAM input register and the bank is decoded
  // before it
  localparam int REC_WRITE = STAGE_AD_TO_REC;

  logic [3:0]  rec_bank [REC_WRITE+1];
  logic [7:0]  rec_row  [REC_WRITE+1];
  logic [63:0] rec_data [REC_WRITE+1];

  always_comb begin
    rec_bank[0] = '0;
    rec_bank[0][index[1:0]] = is_record;
  end

  assign rec_row[0]  = index[SLOT_W-1:2];
  assign rec_data[0] = data;

  always_ff @(posedge clk) begin
    for (int stage = 1; stage <= REC_WRITE; stage++) begin
      if (!rst_n)
        rec_bank[stage] <= '0;
      else
        rec_bank[stage] <= rec_bank[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    for (int stage = 1; stage <= REC_WRITE; stage++) begin
      rec_row[stage]  <= rec_row[stage-1];
      rec_data[stage] <= rec_data[stage-1];
    end
  end

  assign record_write      = rec_bank[REC_WRITE];
  assign record_write_addr = rec_row[REC_WRITE];
  assign record_write_data = rec_data[REC_WRITE];

endmodule
