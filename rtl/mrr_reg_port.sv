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

  // --------------------------------------------------------------------------
  // Acknowledge and read data on reg_clk
  // --------------------------------------------------------------------------

  // reg_ack rises only when reg_req has been sampled 1 on this edge and the
  // two before it. An access that the core performs again after rst_n can
  // still raise ack_seen after the master has ended its handshake. The core
  // drops that acknowledge within three clk cycles of reg_req falling, so it
  // has left ack_seen by the second edge after reg_req is sampled 0 and is
  // never taken for the next access.
  logic [1:0] reg_req_history;
  logic       ack_rise;

  assign ack_rise = ack_seen && !reg_ack && reg_req && (&reg_req_history);

  // rdata_core changes only when an access finishes, and a core reset
  // leaves it, so it is captured only as reg_ack rises.
  always_ff @(posedge reg_clk) begin
    if (!port_rst_n) begin
      reg_req_history <= '0;
      reg_ack         <= 1'b0;
      reg_rdata       <= '0;
    end else begin
      reg_req_history <= {reg_req_history[0], reg_req};
      reg_ack         <= ack_seen && (reg_ack || ack_rise);
      if (ack_rise) begin
        reg_rdata <= rdata_core;
      end
    end
  end

endmodule
