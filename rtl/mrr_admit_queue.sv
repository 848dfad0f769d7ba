// ============================================================================
// mrr_admit_queue.sv
// Request register, admit queue and admit decision
// ============================================================================

module mrr_admit_queue
  import mrr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  input  logic                req_valid,
  output logic                req_ready,
  input  logic [PAGE_W-1:0]   req_page,
  input  logic [1:0]          req_op,
  input  logic [TENANT_W-1:0] req_tenant,
  input  logic [TAG_W-1:0]    req_tag,

  input  logic                credit_return,

  input  logic                range_pending,
  input  logic [PAGE_W-1:0]   range_base,
  input  logic [PAGE_W-1:0]   range_limit,
  input  logic                range_load,
  input  logic [PAGE_W-1:0]   range_next_base,
  input  logic [PAGE_W-1:0]   range_next_limit,
  input  logic                reserve,

  output logic                adm_valid,
  output logic [PAGE_W-1:0]   adm_page,
  output logic [1:0]          adm_op,
  output logic [TENANT_W-1:0] adm_tenant,
  output logic [TAG_W-1:0]    adm_tag
);

  localparam int ENTRY_W  = PAGE_W + 2 + TENANT_W + TAG_W;
  localparam int CREDIT_W = 5;

  // --------------------------------------------------------------------------
  // Request register
  // --------------------------------------------------------------------------

  logic               in_valid;
  logic [ENTRY_W-1:0] in_entry;
  logic               handshake;

  assign handshake = req_valid & req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= handshake;
  end

  always_ff @(posedge clk) begin
    in_entry <= {req_page, req_op, req_tenant, req_tag};
  end

  // --------------------------------------------------------------------------
  // Queue storage
  // --------------------------------------------------------------------------

  logic [1:0]             write_ptr;
  logic [1:0]             read_ptr;
  logic [2:0]             count;
  logic [ENTRY_W-1:0]     entry [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] write_slot;
  logic                   admit;

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] entry_q;

    assign write_slot[slot] = in_valid && write_ptr == slot;

    mrr_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_slot[slot]),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= in_entry;
    end

    assign entry[slot] = entry_q;
  end

  // Both next counts are formed ahead of the decision, so that admission
  // only selects between them and the adder stays out of the admit loop
  logic [2:0] count_kept;
  logic [2:0] count_taken;

  assign count_kept  = count + {2'b0, in_valid};
  assign count_taken = count_kept - 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      write_ptr <= write_ptr + {1'b0, in_valid};
      read_ptr  <= read_ptr + {1'b0, admit};
      count     <= admit ? count_taken : count_kept;
    end
  end

  // Ready ignores this cycle's admission to keep the admit loop out of it.
  // A full-rate stream still sees ready, since it holds one queue entry.
  logic ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_q <= 1'b0;
    else
      ready_q <= ({1'b0, count} + {3'b0, in_valid} + {3'b0, handshake}) < 4'(QUEUE_DEPTH);
  end

  // The flop clears one edge after the reset asserts, so the reset itself
  // gates ready in that cycle and no transfer is taken in reset
  assign req_ready = ready_q & rst_n;

  // --------------------------------------------------------------------------
  // Response credits
  // --------------------------------------------------------------------------

  logic [CREDIT_W-1:0] credits;
  logic [CREDIT_W-1:0] credits_kept;
  logic [CREDIT_W-1:0] credits_taken;
  logic                credit_free;

  assign credit_free   = credits != '0;
  assign credits_kept  = credits + {{(CREDIT_W-1){1'b0}}, credit_return};
  assign credits_taken = credits_kept - CREDIT_W'(1);

  always_ff @(posedge clk) begin
    if (!rst_n)
      credits <= CREDIT_W'(CREDITS);
    else
      credits <= admit ? credits_taken : credits_kept;
  end

  // --------------------------------------------------------------------------
  // Range flags
  // --------------------------------------------------------------------------

  // A flag holds its entry's compare against the range in force, so the
  // flags load a cycle ahead of the range registers. They are clocked
  // ungated because a range load must reach entries that are not written,
  // and need no reset because range_pending qualifies them.

  logic [PAGE_W-1:0]      in_page;
  logic [PAGE_W-1:0]      write_base;
  logic [PAGE_W-1:0]      write_limit;
  logic                   write_below;
  logic                   write_above;
  logic [1:0]             unused_write_equal;
  logic [QUEUE_DEPTH-1:0] range_flag;

  assign in_page = in_entry[ENTRY_W-1 -: PAGE_W];

  // An entry written with a range load takes its flag from the new range
  assign write_base  = range_load ? range_next_base  : range_base;
  assign write_limit = range_load ? range_next_limit : range_limit;

  mrr_compare_tree #(.WIDTH(PAGE_W)) u_write_base (
    .a       (write_base),
    .b       (in_page),
    .greater (write_below),
    .equal   (unused_write_equal[0])
  );

  mrr_compare_tree #(.WIDTH(PAGE_W)) u_write_limit (
    .a       (in_page),
    .b       (write_limit),
    .greater (write_above),
    .equal   (unused_write_equal[1])
  );

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_flag
    logic [PAGE_W-1:0] page;
    logic              below_base;
    logic              above_limit;
    logic [1:0]        unused_equal;

    assign page = entry[slot][ENTRY_W-1 -: PAGE_W];

    mrr_compare_tree #(.WIDTH(PAGE_W)) u_next_base (
      .a       (range_next_base),
      .b       (page),
      .greater (below_base),
      .equal   (unused_equal[0])
    );

    mrr_compare_tree #(.WIDTH(PAGE_W)) u_next_limit (
      .a       (page),
      .b       (range_next_limit),
      .greater (above_limit),
      .equal   (unused_equal[1])
    );

    // Test mode opens every entry gate, so the flags follow in the same way
    always_ff @(posedge clk) begin
      if (write_slot[slot] || test_mode)
        range_flag[slot] <= ~write_below & ~write_above;
      else if (range_load)
        range_flag[slot] <= ~below_base & ~above_limit;
    end
  end

  // --------------------------------------------------------------------------
  // Admit decision
  // --------------------------------------------------------------------------

  logic               head_valid;
  logic [ENTRY_W-1:0] head;
  logic               held;

  assign head_valid = count != '0;
  assign head       = entry[read_ptr];
  assign held       = range_pending & range_flag[read_ptr];
  assign admit      = head_valid & credit_free & ~held & ~reserve;

  // --------------------------------------------------------------------------
  // Admitted lookup
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      adm_valid <= 1'b0;
    else
      adm_valid <= admit;
  end

  always_ff @(posedge clk) begin
    {adm_page, adm_op, adm_tenant, adm_tag} <= head;
  end

endmodule
