// ============================================================================
// mrr_reset_sync.sv
// Two-flop reset synchroniser with test bypass
// ============================================================================

module mrr_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta_q;
  logic sync_q;

  // Assertion reaches the output two edges after rst_n_in falls, because
  // the kit's scan flops have no asynchronous reset
  always_ff @(posedge clk) begin
    meta_q <= rst_n_in;
    sync_q <= meta_q;
  end

  assign rst_n_out = test_mode ? rst_n_in : sync_q;

endmodule
