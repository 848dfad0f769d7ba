// ============================================================================
// eco_equiv_miter.sv
// Atomic quiesce queue against the base queue, bit clear
// ============================================================================

module eco_equiv_miter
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
  // Range and control source
  // --------------------------------------------------------------------------

  // The ECO update port drives both queues, and its new flop drives the ECO
  // queue's quiesce input, so the flop and its reset are part of the proof
  logic              reserve;
  logic              range_pending;
  logic [PAGE_W-1:0] range_base;
  logic [PAGE_W-1:0] range_limit;
  logic              range_load;
  logic [PAGE_W-1:0] range_next_base;
  logic [PAGE_W-1:0] range_next_limit;
  logic              atomic_quiesce;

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
    .atomic_quiesce    (atomic_quiesce),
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

  logic                eco_ready;
  logic                eco_valid;
  logic [PAGE_W-1:0]   eco_page;
  logic [1:0]          eco_op;
  logic [TENANT_W-1:0] eco_tenant;
  logic [TAG_W-1:0]    eco_tag;

  logic                base_ready;
  logic                base_valid;
  logic [PAGE_W-1:0]   base_page;
  logic [1:0]          base_op;
  logic [TENANT_W-1:0] base_tenant;
  logic [TAG_W-1:0]    base_tag;

  mrr_admit_queue u_eco (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .req_valid        (req_valid),
    .req_ready        (eco_ready),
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
    .atomic_quiesce   (atomic_quiesce),
    .reserve          (reserve),
    .adm_valid        (eco_valid),
    .adm_page         (eco_page),
    .adm_op           (eco_op),
    .adm_tenant       (eco_tenant),
    .adm_tag          (eco_tag)
  );

  mrr_admit_queue_base u_base (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .req_valid        (req_valid),
    .req_ready        (base_ready),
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
    .adm_valid        (base_valid),
    .adm_page         (base_page),
    .adm_op           (base_op),
    .adm_tenant       (base_tenant),
    .adm_tag          (base_tag)
  );

  // --------------------------------------------------------------------------
  // Reset, control and equality
  // --------------------------------------------------------------------------

  // Reset is held through the first clock edge and is free after it. Every
  // control command carries ATOMIC_QUIESCE at 0. The failing variant drops
  // that assumption and must end in a counterexample.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started)
      assume (!rst_n);

`ifndef ECO_EQUIV_QUIESCE_FREE
    if (upd_valid && upd_cmd == CMD_CONTROL)
      assume (!upd_data[CTRL_ATOMIC_QUIESCE_BIT]);
`endif

    if (started) begin
      assert (eco_ready == base_ready);
      assert (eco_valid == base_valid);
      if (base_valid)
        assert ({eco_page, eco_op, eco_tenant, eco_tag} == {base_page, base_op, base_tenant, base_tag});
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
  logic [QUEUE_DEPTH-1:0] waiting;

  assign read_ptr = u_base.read_ptr;
  assign count    = u_base.count;

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_slot
    logic [1:0] offset;

    assign offset        = 2'(slot) - read_ptr;
    assign waiting[slot] = {1'b0, offset} < count;

    always_comb begin
      if (started && waiting[slot]) begin
        assert (u_eco.g_entry[slot].entry_q == u_base.g_entry[slot].entry_q);
        assert (u_eco.range_flag[slot] == u_base.range_flag[slot]);
      end
    end
  end

  always_comb begin
    if (started) begin
`ifndef ECO_EQUIV_QUIESCE_FREE
      assert (!atomic_quiesce);
      if (u_update.cmd_valid && u_update.cmd == CMD_CONTROL)
        assert (!u_update.data[CTRL_ATOMIC_QUIESCE_BIT]);
`endif
      assert ({1'b0, count} + {3'b0, u_base.in_valid} + {3'b0, u_base.ready_q} <= 4'(QUEUE_DEPTH));
      assert (u_base.write_ptr == read_ptr + count[1:0]);
      assert (u_eco.count     == count);
      assert (u_eco.read_ptr  == read_ptr);
      assert (u_eco.write_ptr == u_base.write_ptr);
      assert (u_eco.ready_q   == u_base.ready_q);
      assert (u_eco.in_valid  == u_base.in_valid);
      assert (u_eco.in_entry  == u_base.in_entry);
      assert (u_eco.credits   == u_base.credits);
    end
  end

  // --------------------------------------------------------------------------
  // Reached cases
  // --------------------------------------------------------------------------

  // An atomic outside the range admitted while a range is pending is the
  // case that the quiesce bit would change
  logic head_atomic;
  logic release_now;
  logic control_now;

  assign head_atomic = u_base.head_valid && u_base.head[TENANT_W+TAG_W +: 2] == OP_ATOMIC;
  assign release_now = u_update.is_release;
  assign control_now = u_update.is_control;

  always_comb begin
    if (started) begin
      cover (range_pending && head_atomic && u_base.admit);
      cover (range_pending && head_atomic && u_base.held);
      cover (release_now && head_atomic);
      cover (control_now && range_pending == 1'b0 && u_base.count != '0);
    end
  end

endmodule
