// ============================================================================
// admit_equiv_miter.sv
// Restructured against plain admit queue, cycle for cycle
// ============================================================================

module admit_equiv_miter
  import mrr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  input  logic                req_valid,
  input  logic [PAGE_W-1:0]   req_page,
  input  logic [1:0]          req_op,
  input  logic [TENANT_W-1:0] req_tenant,
  input  logic [TAG_W-1:0]    req_tag,
  input  logic                credit_return,

  input  logic                upd_valid,
  input  logic [2:0]          upd_cmd,
  input  logic [SLOT_W-1:0]   upd_index,
  input  logic [63:0]         upd_data,
  input  logic                upd_reserve
);

  // --------------------------------------------------------------------------
  // Range source
  // --------------------------------------------------------------------------

  // The update port of the slice drives both queues, so ranges, releases
  // and reserves reach them exactly as in the slice
  logic              reserve;
  logic              range_pending;
  logic [PAGE_W-1:0] range_base;
  logic [PAGE_W-1:0] range_limit;
  logic              range_load;
  logic [PAGE_W-1:0] range_next_base;
  logic [PAGE_W-1:0] range_next_limit;

  mrr_update_port u_update (
    .clk               (clk),
    .rst_n             (rst_n),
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
    .lookup_enable     (),
    .generation        (),
    .key_data          (),
    .slot0_write       (),
    .root_write        (),
    .second_write      (),
    .node_read         (),
    .node_read_addr    (),
    .node_data_a       ('0),
    .node_data_b       ('0),
    .node_write_a      (),
    .node_write_b      (),
    .node_write_addr   (),
    .node_write_data   (),
    .record_write      (),
    .record_write_addr (),
    .record_write_data ()
  );

  // --------------------------------------------------------------------------
  // Both queues
  // --------------------------------------------------------------------------

  logic                new_ready;
  logic                new_valid;
  logic [PAGE_W-1:0]   new_page;
  logic [1:0]          new_op;
  logic [TENANT_W-1:0] new_tenant;
  logic [TAG_W-1:0]    new_tag;

  logic                plain_ready;
  logic                plain_valid;
  logic [PAGE_W-1:0]   plain_page;
  logic [1:0]          plain_op;
  logic [TENANT_W-1:0] plain_tenant;
  logic [TAG_W-1:0]    plain_tag;

  mrr_admit_queue u_new (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .req_valid        (req_valid),
    .req_ready        (new_ready),
    .req_page         (req_page),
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
    .adm_valid        (new_valid),
    .adm_page         (new_page),
    .adm_op           (new_op),
    .adm_tenant       (new_tenant),
    .adm_tag          (new_tag)
  );

  mrr_admit_queue_plain_wrap u_plain (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .req_valid        (req_valid),
    .req_ready        (plain_ready),
    .req_page         (req_page),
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
    .adm_valid        (plain_valid),
    .adm_page         (plain_page),
    .adm_op           (plain_op),
    .adm_tenant       (plain_tenant),
    .adm_tag          (plain_tag)
  );

  // --------------------------------------------------------------------------
  // Reset and equality
  // --------------------------------------------------------------------------

  // Reset is held through the first clock edge and is free after it. The
  // lookup fields are compared only with a valid admission, because queue
  // entries that were never written start from different values.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started)
      assume (!rst_n);

    if (started) begin
      assert (new_ready == plain_ready);
      assert (new_valid == plain_valid);
      if (plain_valid)
        assert ({new_page, new_op, new_tenant, new_tag} == {plain_page, plain_op, plain_tenant, plain_tag});
    end
  end

  // --------------------------------------------------------------------------
  // Induction helpers
  // --------------------------------------------------------------------------

  // Internal invariants that make the equality inductive. They are asserted,
  // so the proof covers them as well.
  localparam int ENTRY_W = PAGE_W + 2 + TENANT_W + TAG_W;

  logic [1:0]             read_ptr;
  logic [2:0]             count;
  logic [ENTRY_W-1:0]     new_entry   [QUEUE_DEPTH];
  logic [ENTRY_W-1:0]     plain_entry [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] waiting;

  assign read_ptr = u_plain.u_plain.read_ptr;
  assign count    = u_plain.u_plain.count;

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_slot
    logic [1:0]        offset;
    logic [PAGE_W-1:0] page;

    assign new_entry[slot]   = u_new.g_entry[slot].entry_q;
    assign plain_entry[slot] = u_plain.u_plain.g_entry[slot].entry_q;
    assign offset            = 2'(slot) - read_ptr;
    assign waiting[slot]     = {1'b0, offset} < count;
    assign page              = new_entry[slot][ENTRY_W-1 -: PAGE_W];

    always_comb begin
      if (started && waiting[slot]) begin
        assert (new_entry[slot] == plain_entry[slot]);
        if (range_pending)
          assert (u_new.range_flag[slot] == (page >= range_base && page <= range_limit));
      end
    end
  end

  always_comb begin
    if (started) begin
      assert ({1'b0, count} + {3'b0, u_plain.u_plain.in_valid} + {3'b0, u_plain.u_plain.ready_q} <= 4'(QUEUE_DEPTH));
      assert (u_plain.u_plain.write_ptr == read_ptr + count[1:0]);
      assert (u_new.count     == count);
      assert (u_new.read_ptr  == read_ptr);
      assert (u_new.write_ptr == u_plain.u_plain.write_ptr);
      assert (u_new.ready_q   == u_plain.u_plain.ready_q);
      assert (u_new.in_valid  == u_plain.u_plain.in_valid);
      assert (u_new.in_entry  == u_plain.u_plain.in_entry);
      assert (u_new.credits   == u_plain.u_plain.credits);
    end
  end

  // --------------------------------------------------------------------------
  // Reached cases
  // --------------------------------------------------------------------------

  logic plain_admit;
  logic plain_held;
  logic release_now;

  assign plain_admit = u_plain.u_plain.admit;
  assign plain_held  = u_plain.u_plain.held & u_plain.u_plain.head_valid;
  assign release_now = u_update.is_release;

  for (genvar level = 0; level <= QUEUE_DEPTH; level++) begin : g_level
    always_comb begin
      if (started)
        cover (range_load && count == 3'(level));
    end
  end

  always_comb begin
    if (started) begin
      cover (range_load && u_plain.u_plain.in_valid);
      cover (range_load && plain_admit);
      cover (range_load && range_pending && plain_held);
      cover (release_now && plain_held);
      cover (release_now && plain_admit);
    end
  end

endmodule
