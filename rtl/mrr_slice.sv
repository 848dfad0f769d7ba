// ============================================================================
// mrr_slice.sv
// Lookup slice with a full table replica
// ============================================================================

module mrr_slice
  import mrr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic                  scan_in,
  output logic                  scan_out,

  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic [ADDR_W-1:0]     req_addr,
  input  logic [1:0]            req_op,
  input  logic [TENANT_W-1:0]   req_tenant,
  input  logic [TAG_W-1:0]      req_tag,

  output logic                  rsp_valid,
  output logic [TAG_W-1:0]      rsp_tag,
  output logic [1:0]            rsp_status,
  output logic [ENDPOINT_W-1:0] rsp_endpoint,
  input  logic                  rsp_credit,

  input  logic                  upd_valid,
  input  logic [2:0]            upd_cmd,
  input  logic [SLOT_W-1:0]     upd_index,
  input  logic [63:0]           upd_data,
  input  logic                  upd_reserve,

  output logic                  log_valid,
  output logic [LOG_W-1:0]      log_data
);

  // The scan chain is stitched in layout
  assign scan_out = 1'b0;

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  logic rst_n_sync;

  mrr_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n_sync)
  );

  // --------------------------------------------------------------------------
  // Update port
  // --------------------------------------------------------------------------

  logic                        reserve;
  logic                        range_pending;
  logic [PAGE_W-1:0]           range_base;
  logic [PAGE_W-1:0]           range_limit;
  logic                        range_load;
  logic [PAGE_W-1:0]           range_next_base;
  logic [PAGE_W-1:0]           range_next_limit;
  logic                        lookup_enable;
  logic [GEN_W-1:0]            generation;
  logic [PAGE_W-1:0]           key_data;
  logic                        slot0_write;
  logic [ROOT_KEYS:1]          root_write;
  logic [FANOUT*ROOT_KEYS-1:0] second_write;
  logic                        rmw_read;
  logic [NODE_W-1:0]           rmw_read_addr;
  logic [255:0]                node_data_a;
  logic [255:0]                node_data_b;
  logic                        node_write_a;
  logic                        node_write_b;
  logic [NODE_W-1:0]           node_write_addr;
  logic [255:0]                node_write_data;
  logic [3:0]                  record_write;
  logic [7:0]                  record_write_addr;
  logic [63:0]                 record_write_data;

  mrr_update_port u_update (
    .clk               (clk),
    .rst_n             (rst_n_sync),
    .test_mode         (test_mode),
    .upd_valid         (upd_valid),
    .upd_cmd           (upd_cmd),
    .upd_index         (upd_index),
    .upd_data          (upd_data),
    .upd_reserve       (upd_reserve),
    .reserve           (reserve),
    .range_pending     (range_pending),
    .range_base        (range_base),
    .range_limit       (range_limit),
    .range_load        (range_load),
    .range_next_base   (range_next_base),
    .range_next_limit  (range_next_limit),
    .lookup_enable     (lookup_enable),
    .generation        (generation),
    .key_data          (key_data),
    .slot0_write       (slot0_write),
    .root_write        (root_write),
    .second_write      (second_write),
    .node_read         (rmw_read),
    .node_read_addr    (rmw_read_addr),
    .node_data_a       (node_data_a),
    .node_data_b       (node_data_b),
    .node_write_a      (node_write_a),
    .node_write_b      (node_write_b),
    .node_write_addr   (node_write_addr),
    .node_write_data   (node_write_data),
    .record_write      (record_write),
    .record_write_addr (record_write_addr),
    .record_write_data (record_write_data)
  );

  // --------------------------------------------------------------------------
  // IN and AD
  // --------------------------------------------------------------------------

  logic                credit_return;
  logic                k1_valid;
  logic [PAGE_W-1:0]   k1_page;
  logic [1:0]          k1_op;
  logic [TENANT_W-1:0] k1_tenant;
  logic [TAG_W-1:0]    k1_tag;

  always_ff @(posedge clk) begin
    if (!rst_n_sync)
      credit_return <= 1'b0;
    else
      credit_return <= rsp_credit;
  end

  mrr_admit_queue u_admit (
    .clk              (clk),
    .rst_n            (rst_n_sync),
    .test_mode        (test_mode),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_page         (req_addr[ADDR_W-1 -: PAGE_W]),
    .req_op           (req_op),
    .req_tenant       (req_tenant),
    .req_tag          (req_tag),
    .credit_return    (credit_return),
    .range_pending    (range_pending),
    .range_base       (range_base),
    .range_limit      (range_limit),
    .range_load       (range_load),
    .range_next_base  (range_next_base),
    .range_next_limit (range_next_limit),
    .reserve          (reserve),
    .adm_valid        (k1_valid),
    .adm_page         (k1_page),
    .adm_op           (k1_op),
    .adm_tenant       (k1_tenant),
    .adm_tag          (k1_tag)
  );

  // --------------------------------------------------------------------------
  // K1 and K2
  // --------------------------------------------------------------------------

  localparam int CONTEXT_W = PAGE_W + 2 + TENANT_W + TAG_W;

  logic                 k2_valid;
  logic                 k2_enable;
  logic [CONTEXT_W-1:0] k2_context;
  logic                 k2_below;
  logic [NODE_W-1:0]    k2_node;

  mrr_upper_search u_upper (
    .clk          (clk),
    .test_mode    (test_mode),
    .key_data     (key_data),
    .slot0_write  (slot0_write),
    .root_write   (root_write),
    .second_write (second_write),
    .page         (k1_page),
    .below_slot0  (k2_below),
    .node         (k2_node)
  );

  always_ff @(posedge clk) begin
    if (!rst_n_sync)
      k2_valid <= 1'b0;
    else
      k2_valid <= k1_valid;
  end

  always_ff @(posedge clk) begin
    k2_enable  <= lookup_enable;
    k2_context <= {k1_page, k1_op, k1_tenant, k1_tag};
  end

  // --------------------------------------------------------------------------
  // Node SRAM cycle
  // --------------------------------------------------------------------------

  // Lookups and the update's read share the address register, and a
  // reserved bubble keeps them apart
  logic                 node_read;
  logic [NODE_W-1:0]    node_addr;
  logic                 n2_valid;
  logic                 n2_enable;
  logic                 n2_below;
  logic [CONTEXT_W-1:0] n2_context;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      node_read <= 1'b0;
      n2_valid  <= 1'b0;
    end else begin
      node_read <= (k2_valid & k2_enable) | rmw_read;
      n2_valid  <= k2_valid;
    end
  end

  always_ff @(posedge clk) begin
    node_addr  <= rmw_read ? rmw_read_addr : k2_node;
    n2_enable  <= k2_enable;
    n2_below   <= k2_below;
    n2_context <= k2_context;
  end

  mrr_sram_node u_node_a (
    .clk     (clk),
    .rst_n   (rst_n),
    .rd_en   (node_read),
    .rd_addr (node_addr),
    .wr_en   (node_write_a),
    .wr_addr (node_write_addr),
    .wr_data (node_write_data),
    .rd_data (node_data_a)
  );

  mrr_sram_node u_node_b (
    .clk     (clk),
    .rst_n   (rst_n),
    .rd_en   (node_read),
    .rd_addr (node_addr),
    .wr_en   (node_write_b),
    .wr_addr (node_write_addr),
    .wr_data (node_write_data),
    .rd_data (node_data_b)
  );

  // --------------------------------------------------------------------------
  // N3
  // --------------------------------------------------------------------------

  logic                 n3_valid;
  logic                 n3_enable;
  logic                 n3_below;
  logic [NODE_W-1:0]    n3_node;
  logic [CONTEXT_W-1:0] n3_context;
  logic [3:0]           n3_position;
  logic [3:0]           n3_bank;

  always_ff @(posedge clk) begin
    if (!rst_n_sync)
      n3_valid <= 1'b0;
    else
      n3_valid <= n2_valid;
  end

  always_ff @(posedge clk) begin
    n3_enable  <= n2_enable;
    n3_below   <= n2_below;
    n3_node    <= node_addr;
    n3_context <= n2_context;
  end

  mrr_node_search u_node_search (
    .word_a   (node_data_a),
    .word_b   (node_data_b),
    .page     (n3_context[CONTEXT_W-1 -: PAGE_W]),
    .position (n3_position),
    .bank_hot (n3_bank)
  );

  // --------------------------------------------------------------------------
  // Record SRAM cycle
  // --------------------------------------------------------------------------

  logic [3:0]           record_read;
  logic [7:0]           record_row;
  logic                 r4_valid;
  logic                 r4_enable;
  logic                 r4_below;
  logic [CONTEXT_W-1:0] r4_context;
  logic [63:0]          record_data [4];

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      record_read <= '0;
      r4_valid    <= 1'b0;
    end else begin
      record_read <= {4{n3_valid & n3_enable}} & n3_bank;
      r4_valid    <= n3_valid;
    end
  end

  always_ff @(posedge clk) begin
    record_row <= {n3_node, n3_position[3:2]};
    r4_enable  <= n3_enable;
    r4_below   <= n3_below;
    r4_context <= n3_context;
  end

  mrr_sram_rec u_rec_0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .rd_en   (record_read[0]),
    .rd_addr (record_row),
    .wr_en   (record_write[0]),
    .wr_addr (record_write_addr),
    .wr_data (record_write_data),
    .rd_data (record_data[0])
  );

  mrr_sram_rec u_rec_1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .rd_en   (record_read[1]),
    .rd_addr (record_row),
    .wr_en   (record_write[1]),
    .wr_addr (record_write_addr),
    .wr_data (record_write_data),
    .rd_data (record_data[1])
  );

  mrr_sram_rec u_rec_2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .rd_en   (record_read[2]),
    .rd_addr (record_row),
    .wr_en   (record_write[2]),
    .wr_addr (record_write_addr),
    .wr_data (record_write_data),
    .rd_data (record_data[2])
  );

  mrr_sram_rec u_rec_3 (
    .clk     (clk),
    .rst_n   (rst_n),
    .rd_en   (record_read[3]),
    .rd_addr (record_row),
    .wr_en   (record_write[3]),
    .wr_addr (record_write_addr),
    .wr_data (record_write_data),
    .rd_data (record_data[3])
  );

  // --------------------------------------------------------------------------
  // CK
  // --------------------------------------------------------------------------

  logic                  ck_valid;
  logic                  ck_skip;
  logic [3:0]            ck_bank;
  logic [CONTEXT_W-1:0]  ck_context;
  logic [PAGE_W-1:0]     ck_page;
  logic [1:0]            ck_op;
  logic [TENANT_W-1:0]   ck_tenant;
  logic                  record_valid;
  logic                  within_limit;
  logic                  tenant_match;
  logic                  permitted;
  logic [ENDPOINT_W-1:0] owner;

  always_ff @(posedge clk) begin
    if (!rst_n_sync)
      ck_valid <= 1'b0;
    else
      ck_valid <= r4_valid;
  end

  // A disabled lookup or one below slot 0 raised no chip enable
  always_ff @(posedge clk) begin
    ck_skip    <= ~r4_enable | r4_below;
    ck_bank    <= record_read;
    ck_context <= r4_context;
  end

  assign ck_page   = ck_context[CONTEXT_W-1 -: PAGE_W];
  assign ck_op     = ck_context[TENANT_W+TAG_W +: 2];
  assign ck_tenant = ck_context[TAG_W +: TENANT_W];

  mrr_record_check u_check (
    .bank_data    (record_data),
    .bank_hot     (ck_bank),
    .page         (ck_page),
    .op           (ck_op),
    .tenant       (ck_tenant),
    .record_valid (record_valid),
    .within_limit (within_limit),
    .tenant_match (tenant_match),
    .permitted    (permitted),
    .owner        (owner)
  );

  // --------------------------------------------------------------------------
  // OUT
  // --------------------------------------------------------------------------

  logic                  out_valid;
  logic                  out_miss;
  logic                  out_tenant_match;
  logic                  out_permitted;
  logic [ENDPOINT_W-1:0] out_owner;
  logic [CONTEXT_W-1:0]  out_context;
  logic [PAGE_W-1:0]     out_page;
  logic [1:0]            out_op;
  logic [TENANT_W-1:0]   out_tenant;
  logic [TAG_W-1:0]      out_tag;
  logic [1:0]            status;

  always_ff @(posedge clk) begin
    if (!rst_n_sync)
      out_valid <= 1'b0;
    else
      out_valid <= ck_valid;
  end

  always_ff @(posedge clk) begin
    out_miss         <= ck_skip | ~record_valid | ~within_limit;
    out_tenant_match <= tenant_match;
    out_permitted    <= permitted;
    out_owner        <= owner;
    out_context      <= ck_context;
  end

  assign {out_page, out_op, out_tenant, out_tag} = out_context;

  always_comb begin
    if (out_miss)
      status = ST_NO_APERTURE;
    else if (!out_tenant_match)
      status = ST_TENANT;
    else if (!out_permitted)
      status = ST_PERMISSION;
    else
      status = ST_GRANTED;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      rsp_valid <= 1'b0;
      log_valid <= 1'b0;
    end else begin
      rsp_valid <= out_valid;
      log_valid <= out_valid && status != ST_GRANTED;
    end
  end

  always_ff @(posedge clk) begin
    rsp_tag      <= out_tag;
    rsp_status   <= status;
    rsp_endpoint <= status == ST_GRANTED ? out_owner : '0;
    log_data     <= {generation, status, out_op, out_tag, out_tenant, out_page};
  end

endmodule
