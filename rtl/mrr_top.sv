// ============================================================================
// mrr_top.sv
// Registry top with four lookup slices
// ============================================================================

module mrr_top
  import mrr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         req0_valid,
  output logic         req0_ready,
  input  logic [47:0]  req0_addr,
  input  logic [1:0]   req0_op,
  input  logic [9:0]   req0_tenant,
  input  logic [9:0]   req0_tag,
  output logic         rsp0_valid,
  output logic [9:0]   rsp0_tag,
  output logic [1:0]   rsp0_status,
  output logic [11:0]  rsp0_endpoint,
  input  logic         rsp0_credit,

  input  logic         req1_valid,
  output logic         req1_ready,
  input  logic [47:0]  req1_addr,
  input  logic [1:0]   req1_op,
  input  logic [9:0]   req1_tenant,
  input  logic [9:0]   req1_tag,
  output logic         rsp1_valid,
  output logic [9:0]   rsp1_tag,
  output logic [1:0]   rsp1_status,
  output logic [11:0]  rsp1_endpoint,
  input  logic         rsp1_credit,

  input  logic         req2_valid,
  output logic         req2_ready,
  input  logic [47:0]  req2_addr,
  input  logic [1:0]   req2_op,
  input  logic [9:0]   req2_tenant,
  input  logic [9:0]   req2_tag,
  output logic         rsp2_valid,
  output logic [9:0]   rsp2_tag,
  output logic [1:0]   rsp2_status,
  output logic [11:0]  rsp2_endpoint,
  input  logic         rsp2_credit,

  input  logic         req3_valid,
  output logic         req3_ready,
  input  logic [47:0]  req3_addr,
  input  logic [1:0]   req3_op,
  input  logic [9:0]   req3_tenant,
  input  logic [9:0]   req3_tag,
  output logic         rsp3_valid,
  output logic [9:0]   rsp3_tag,
  output logic [1:0]   rsp3_status,
  output logic [11:0]  rsp3_endpoint,
  input  logic         rsp3_credit,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_n;
  logic port_rst_n;
  logic port_rst_core_n;

  mrr_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (core_rst_n)
  );

  mrr_reset_sync u_port_reset (
    .clk        (reg_clk),
    .rst_n_in   (reg_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (port_rst_n)
  );

  // The core starts no register access while the port domain is in reset.
  mrr_reset_sync u_port_reset_core (
    .clk        (clk),
    .rst_n_in   (reg_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (port_rst_core_n)
  );

  // --------------------------------------------------------------------------
  // Register port crossing
  // --------------------------------------------------------------------------

  logic        request_seen;
  logic        ack_core;
  logic [31:0] rdata_core;

  mrr_reg_port u_reg_port (
    .reg_clk     (reg_clk),
    .port_rst_n  (port_rst_n),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .reg_req     (reg_req),
    .request_seen(request_seen),
    .ack_core    (ack_core),
    .rdata_core  (rdata_core)
  );

  // --------------------------------------------------------------------------
  // Register decode
  // --------------------------------------------------------------------------

  logic        write_pulse;
  logic [31:0] write_data;
  logic        sel_control;
  logic        sel_range_base;
  logic        sel_range_limit;
  logic        sel_commit;
  logic        sel_stage;
  logic [3:0]  stage_read_entry;
  logic [1:0]  stage_read_field;
  logic [31:0] stage_read_data;

  logic [1:0]  control;
  logic [31:0] status;
  logic [31:0] range_base;
  logic [31:0] range_limit;
  logic [31:0] log_pointer;
  logic [31:0] log_drops;

  logic        master_read_req;
  logic [9:0]  master_read_slot;
  logic        master_read_valid;
  logic [63:0] master_read_word;
  logic        log_read_req;
  logic [7:0]  log_read_index;
  logic        log_read_valid;
  logic [63:0] log_read_word;

  mrr_reg_decode u_reg_decode (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .port_ready        (port_rst_core_n),
    .request_seen      (request_seen),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .ack_core          (ack_core),
    .rdata_core        (rdata_core),
    .write_pulse       (write_pulse),
    .write_data        (write_data),
    .sel_control       (sel_control),
    .sel_range_base    (sel_range_base),
    .sel_range_limit   (sel_range_limit),
    .sel_commit        (sel_commit),
    .sel_stage         (sel_stage),
    .stage_entry       (stage_read_entry),
    .stage_field       (stage_read_field),
    .stage_read_data   (stage_read_data),
    .control           (control),
    .status            (status),
    .range_base        (range_base),
    .range_limit       (range_limit),
    .log_pointer       (log_pointer),
    .log_drops         (log_drops),
    .master_read_req   (master_read_req),
    .master_read_slot  (master_read_slot),
    .master_read_valid (master_read_valid),
    .master_read_word  (master_read_word),
    .log_read_req      (log_read_req),
    .log_read_index    (log_read_index),
    .log_read_valid    (log_read_valid),
    .log_read_word     (log_read_word)
  );

  // --------------------------------------------------------------------------
  // Staging buffer
  // --------------------------------------------------------------------------

  logic        stage_write_en;
  logic [3:0]  engine_entry;
  logic [9:0]  engine_slot;
  logic [31:0] engine_base;
  logic [63:0] engine_record;

  mrr_stage_buffer u_stage_buffer (
    .clk          (clk),
    .test_mode    (test_mode),
    .write_en     (stage_write_en),
    .write_entry  (stage_read_entry),
    .write_field  (stage_read_field),
    .write_data   (write_data),
    .read_entry   (stage_read_entry),
    .read_field   (stage_read_field),
    .read_data    (stage_read_data),
    .engine_entry (engine_entry),
    .engine_slot  (engine_slot),
    .engine_base  (engine_base),
    .engine_record(engine_record)
  );

  // --------------------------------------------------------------------------
  // Update engine
  // --------------------------------------------------------------------------

  logic        master_clearing;
  logic        log_clearing;
  logic        engine_read_req;
  logic        engine_read_grant;
  logic        engine_read_valid;
  logic        engine_write_req;
  logic        engine_write_grant;
  logic [9:0]  engine_master_slot;
  logic [63:0] engine_master_data;

  logic        upd_valid;
  logic [2:0]  upd_cmd;
  logic [9:0]  upd_index;
  logic [63:0] upd_data;
  logic        upd_reserve;

  mrr_update_engine u_update_engine (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .write_pulse        (write_pulse),
    .write_data         (write_data),
    .sel_control        (sel_control),
    .sel_range_base     (sel_range_base),
    .sel_range_limit    (sel_range_limit),
    .sel_commit         (sel_commit),
    .sel_stage          (sel_stage),
    .stage_write_en     (stage_write_en),
    .control            (control),
    .status             (status),
    .range_base         (range_base),
    .range_limit        (range_limit),
    .clearing           (master_clearing | log_clearing),
    .stage_entry        (engine_entry),
    .stage_slot         (engine_slot),
    .stage_base         (engine_base),
    .stage_record       (engine_record),
    .master_read_req    (engine_read_req),
    .master_read_grant  (engine_read_grant),
    .master_read_valid  (engine_read_valid),
    .master_read_word   (master_read_word),
    .master_write_req   (engine_write_req),
    .master_write_grant (engine_write_grant),
    .master_slot        (engine_master_slot),
    .master_write_data  (engine_master_data),
    .upd_valid          (upd_valid),
    .upd_cmd            (upd_cmd),
    .upd_index          (upd_index),
    .upd_data           (upd_data),
    .upd_reserve        (upd_reserve)
  );

  // --------------------------------------------------------------------------
  // Master table
  // --------------------------------------------------------------------------

  mrr_master_table u_master_table (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .rst_n_raw         (rst_n),
    .clearing          (master_clearing),
    .reg_read_req      (master_read_req),
    .reg_read_slot     (master_read_slot),
    .reg_read_valid    (master_read_valid),
    .engine_read_req   (engine_read_req),
    .engine_read_grant (engine_read_grant),
    .engine_read_valid (engine_read_valid),
    .engine_write_req  (engine_write_req),
    .engine_write_grant(engine_write_grant),
    .engine_slot       (engine_master_slot),
    .engine_write_data (engine_master_data),
    .read_word         (master_read_word)
  );

  // --------------------------------------------------------------------------
  // Denied-access log
  // --------------------------------------------------------------------------

  logic [3:0]        log_valid;
  logic [3:0][61:0]  log_data;

  mrr_denial_log u_denial_log (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .rst_n_raw      (rst_n),
    .log_valid      (log_valid),
    .log_data       (log_data),
    .clearing       (log_clearing),
    .reg_read_req   (log_read_req),
    .reg_read_index (log_read_index),
    .reg_read_valid (log_read_valid),
    .read_word      (log_read_word),
    .log_pointer    (log_pointer),
    .log_drops      (log_drops)
  );

  // --------------------------------------------------------------------------
  // Lookup slices
  // --------------------------------------------------------------------------

  mrr_slice u_slice0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[0]),
    .scan_out     (scan_out[0]),
    .req_valid    (req0_valid),
    .req_ready    (req0_ready),
    .req_addr     (req0_addr),
    .req_op       (req0_op),
    .req_tenant   (req0_tenant),
    .req_tag      (req0_tag),
    .rsp_valid    (rsp0_valid),
    .rsp_tag      (rsp0_tag),
    .rsp_status   (rsp0_status),
    .rsp_endpoint (rsp0_endpoint),
    .rsp_credit   (rsp0_credit),
    .upd_valid    (upd_valid),
    .upd_cmd      (upd_cmd),
    .upd_index    (upd_index),
    .upd_data     (upd_data),
    .upd_reserve  (upd_reserve),
    .log_valid    (log_valid[0]),
    .log_data     (log_data[0])
  );

  mrr_slice u_slice1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[1]),
    .scan_out     (scan_out[1]),
    .req_valid    (req1_valid),
    .req_ready    (req1_ready),
    .req_addr     (req1_addr),
    .req_op       (req1_op),
    .req_tenant   (req1_tenant),
    .req_tag      (req1_tag),
    .rsp_valid    (rsp1_valid),
    .rsp_tag      (rsp1_tag),
    .rsp_status   (rsp1_status),
    .rsp_endpoint (rsp1_endpoint),
    .rsp_credit   (rsp1_credit),
    .upd_valid    (upd_valid),
    .upd_cmd      (upd_cmd),
    .upd_index    (upd_index),
    .upd_data     (upd_data),
    .upd_reserve  (upd_reserve),
    .log_valid    (log_valid[1]),
    .log_data     (log_data[1])
  );

  mrr_slice u_slice2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[2]),
    .scan_out     (scan_out[2]),
    .req_valid    (req2_valid),
    .req_ready    (req2_ready),
    .req_addr     (req2_addr),
    .req_op       (req2_op),
    .req_tenant   (req2_tenant),
    .req_tag      (req2_tag),
    .rsp_valid    (rsp2_valid),
    .rsp_tag      (rsp2_tag),
    .rsp_status   (rsp2_status),
    .rsp_endpoint (rsp2_endpoint),
    .rsp_credit   (rsp2_credit),
    .upd_valid    (upd_valid),
    .upd_cmd      (upd_cmd),
    .upd_index    (upd_index),
    .upd_data     (upd_data),
    .upd_reserve  (upd_reserve),
    .log_valid    (log_valid[2]),
    .log_data     (log_data[2])
  );

  mrr_slice u_slice3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[3]),
    .scan_out     (scan_out[3]),
    .req_valid    (req3_valid),
    .req_ready    (req3_ready),
    .req_addr     (req3_addr),
    .req_op       (req3_op),
    .req_tenant   (req3_tenant),
    .req_tag      (req3_tag),
    .rsp_valid    (rsp3_valid),
    .rsp_tag      (rsp3_tag),
    .rsp_status   (rsp3_status),
    .rsp_endpoint (rsp3_endpoint),
    .rsp_credit   (rsp3_credit),
    .upd_valid    (upd_valid),
    .upd_cmd      (upd_cmd),
    .upd_index    (upd_index),
    .upd_data     (upd_data),
    .upd_reserve  (upd_reserve),
    .log_valid    (log_valid[3]),
    .log_data     (log_data[3])
  );

  // The top's own chain is stitched in layout.
  assign scan_out[4] = 1'b0;

endmodule
