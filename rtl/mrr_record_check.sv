// ============================================================================
// mrr_record_check.sv
// CK checks of the page against its record
// ============================================================================

module mrr_record_check
  import mrr_pkg::*;
(
  input  logic [63:0]           bank_data [4],
  input  logic [3:0]            bank_hot,
  input  logic [PAGE_W-1:0]     page,
  input  logic [1:0]            op,
  input  logic [TENANT_W-1:0]   tenant,

  output logic                  record_valid,
  output logic                  within_limit,
  output logic                  tenant_match,
  output logic                  permitted,
  output logic [ENDPOINT_W-1:0] owner
);

  // --------------------------------------------------------------------------
  // Bank select
  // --------------------------------------------------------------------------

  logic [63:0] record;

  always_comb begin
    record = '0;
    for (int bank = 0; bank < 4; bank++)
      record = record | ({64{bank_hot[bank]}} & bank_data[bank]);
  end

  // --------------------------------------------------------------------------
  // Field checks
  // --------------------------------------------------------------------------

  logic       above_limit;
  logic [2:0] permission;

  mrr_compare_tree #(.WIDTH(PAGE_W)) u_limit (
    .a       (page),
    .b       (record[REC_LIMIT_LSB +: PAGE_W]),
    .greater (above_limit),
    .equal   ()
  );

  mrr_compare_tree #(.WIDTH(TENANT_W)) u_tenant (
    .a       (tenant),
    .b       (record[REC_TENANT_LSB +: TENANT_W]),
    .greater (),
    .equal   (tenant_match)
  );

  assign permission   = record[REC_PERM_LSB +: 3];
  assign within_limit = ~above_limit;
  assign record_valid = record[REC_VALID_BIT];
  assign owner        = record[REC_OWNER_LSB +: ENDPOINT_W];

  always_comb begin
    case (op)
      OP_READ   : permitted = permission[0];
      OP_WRITE  : permitted = permission[1];
      OP_ATOMIC : permitted = permission[2];
      default   : permitted = 1'b0;
    endcase
  end

endmodule
