// ============================================================================
// mrr_reg_port.sv
// Register-port handshake crossing between reg_clk and clk
// ============================================================================

module mrr_reg_port (
  input  logic        reg_clk,
  input  logic        port_rst_n,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        reg_req,
  output logic        request_seen,
  input  logic        ack_core,
  input  logic [31:0] rdata_core
);

  // --------------------------------------------------------------------------
  // Request into clk
  // --------------------------------------------------------------------------

  mrr_sync_bit u_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (reg_req),
    .q     (request_seen)
  );

  // --------------------------------------------------------------------------
  // Acknowledge into reg_clk
  // --------------------------------------------------------------------------

  logic ack_seen;

  mrr_sync_bit u_ack_sync (
    .clk   (reg_clk),
    .rst_n (port_rst_n),
    .d     (ack_core),
    .q     (ack_seen)
  );

  // rdata_core changes only when an access finishes, and a core reset
  // leaves it, so it is captured only on the rising synchronised
  // acknowledge.
  always_ff @(posedge reg_clk) begin
    if (!port_rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= ack_seen;
      if (ack_seen && !reg_ack) begin
        reg_rdata <= rdata_core;
      end
    end
  end

endmodule
