// ============================================================================
// mrr_admit_queue_plain.sv
// Admit queue with the range compare in the admit cycle
// ============================================================================

module mrr_admit_queue_plain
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

  logic [1:0]         write_ptr;
  logic [1:0]         read_ptr;
  logic [2:0]         count;
  logic [ENTRY_W-1:0] entry [QUEUE_DEPTH];
  logic               admit;

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] entry_q;

    mrr_clock_gate u_gate (
      .clk       (clk),
      .enable    (in_valid && write_ptr == slot),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= in_entry;
    end

    assign entry[slot] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      write_ptr <= write_ptr + {1'b0, in_valid};
      read_ptr  <= read_ptr + {1'b0, admit};
      count     <= count + {2'b0, in_valid} - {2'b0, admit};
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

  // No transfer in the cycle after the reset asserts
  assign req_ready = ready_q & rst_n;

  // --------------------------------------------------------------------------
  // Response credits
  // --------------------------------------------------------------------------

  logic [CREDIT_W-1:0] credits;
  logic                credit_free;

  assign credit_free = credits != '0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      credits <= CREDIT_W'(CREDITS);
    else
      credits <= credits + {{(CREDIT_W-1){1'b0}}, credit_return} - {{(CREDIT_W-1){1'b0}}, admit};
  end

  // --------------------------------------------------------------------------
  // Admit decision
  // --------------------------------------------------------------------------

  logic               head_valid;
  logic [ENTRY_W-1:0] head;
  logic [PAGE_W-1:0]  head_page;
  logic               below_base;
  logic               above_limit;
  logic               held;

  assign head_valid = count != '0;
  assign head       = entry[read_ptr];
  assign head_page  = head[ENTRY_W-1 -: PAGE_W];

  mrr_compare_tree #(.WIDTH(PAGE_W)) u_range_base (
    .a       (range_base),
    .b       (head_page),
    .greater (below_base),
    .equal   ()
  );

  mrr_compare_tree #(.WIDTH(PAGE_W)) u_range_limit (
    .a       (head_page),
    .b       (range_limit),
    .greater (above_limit),
    .equal   ()
  );

  assign held  = range_pending & ~below_base & ~above_limit;
  assign admit = head_valid & credit_free & ~held & ~reserve;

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
