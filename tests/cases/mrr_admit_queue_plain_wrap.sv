// ============================================================================
// mrr_admit_queue_plain_wrap.sv
// Plain admit queue on the restructured queue's ports
// ============================================================================

module mrr_admit_queue_plain_wrap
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

  // The plain queue reads only the range in force
  logic unused_range_next;

  assign unused_range_next = ^{range_load, range_next_base, range_next_limit};

  mrr_admit_queue_plain u_plain (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_page      (req_page),
    .req_op        (req_op),
    .req_tenant    (req_tenant),
    .req_tag       (req_tag),
    .credit_return (credit_return),
    .range_pending (range_pending),
    .range_base    (range_base),
    .range_limit   (range_limit),
    .reserve       (reserve),
    .adm_valid     (adm_valid),
    .adm_page      (adm_page),
    .adm_op        (adm_op),
    .adm_tenant    (adm_tenant),
    .adm_tag       (adm_tag)
  );

endmodule
