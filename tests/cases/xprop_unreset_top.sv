// ============================================================================
// xprop_unreset_top.sv
// Top stand-in whose request ready has no reset
// ============================================================================

module mrr_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out,
  input  logic        req0_valid, req1_valid, req2_valid, req3_valid,
  output logic        req0_ready, req1_ready, req2_ready, req3_ready,
  input  logic [47:0] req0_addr, req1_addr, req2_addr, req3_addr,
  input  logic [1:0]  req0_op, req1_op, req2_op, req3_op,
  input  logic [9:0]  req0_tenant, req1_tenant, req2_tenant, req3_tenant,
  input  logic [9:0]  req0_tag, req1_tag, req2_tag, req3_tag,
  output logic        rsp0_valid, rsp1_valid, rsp2_valid, rsp3_valid,
  output logic [9:0]  rsp0_tag, rsp1_tag, rsp2_tag, rsp3_tag,
  output logic [1:0]  rsp0_status, rsp1_status, rsp2_status, rsp3_status,
  output logic [11:0] rsp0_endpoint, rsp1_endpoint, rsp2_endpoint, rsp3_endpoint,
  input  logic        rsp0_credit, rsp1_credit, rsp2_credit, rsp3_credit,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata
);

  // Ready follows itself and never leaves its start value
  logic ready_q;
  always_ff @(posedge clk)
    ready_q <= ready_q;

  logic valid_q;
  always_ff @(posedge clk)
    valid_q <= rst_n ? req0_valid : 1'b0;

  logic ack_q;
  always_ff @(posedge reg_clk)
    ack_q <= reg_rst_n ? reg_req : 1'b0;

  assign {req0_ready, req1_ready, req2_ready, req3_ready} = {4{ready_q}};
  assign {rsp0_valid, rsp1_valid, rsp2_valid, rsp3_valid} = {4{valid_q}};
  assign {rsp0_tag, rsp1_tag, rsp2_tag, rsp3_tag}         = '0;
  assign {rsp0_status, rsp1_status, rsp2_status, rsp3_status} = '0;
  assign {rsp0_endpoint, rsp1_endpoint, rsp2_endpoint, rsp3_endpoint} = '0;
  assign reg_ack   = ack_q;
  assign reg_rdata = '0;
  assign scan_out  = '0;

endmodule
