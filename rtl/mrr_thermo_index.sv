// ============================================================================
// mrr_thermo_index.sv
// Index of the last set bit of a thermometer code
// ============================================================================

module mrr_thermo_index #(
  parameter int KEYS    = 7,
  parameter int INDEX_W = 3
) (
  input  logic [KEYS:1]      thermo,
  output logic [KEYS:0]      one_hot,
  output logic [INDEX_W-1:0] index
);

  // Key 0 is the node's own lower bound and always passes
  logic [KEYS+1:0] padded;

  assign padded = {1'b0, thermo, 1'b1};

  for (genvar key = 0; key <= KEYS; key++) begin : g_edge
    assign one_hot[key] = padded[key] & ~padded[key+1];
  end

  always_comb begin
    index = '0;
    for (int key = 1; key <= KEYS; key++)
      index = index | ({INDEX_W{one_hot[key]}} & INDEX_W'(key));
  end

endmodule
