// ============================================================================
// mrr_node_search.sv
// N3 compares of the page with one node word
// ============================================================================

module mrr_node_search
  import mrr_pkg::*;
(
  input  logic [255:0]      word_a,
  input  logic [255:0]      word_b,
  input  logic [PAGE_W-1:0] page,
  output logic [3:0]        position,
  output logic [3:0]        bank_hot
);

  // --------------------------------------------------------------------------
  // Key compares
  // --------------------------------------------------------------------------

  logic [NODE_KEYS:1] key_pass;

  for (genvar key = 1; key <= NODE_KEYS; key++) begin : g_key
    logic [PAGE_W-1:0] key_value;
    logic              above;

    if (key <= 8) begin : g_a
      assign key_value = word_a[PAGE_W*(key-1) +: PAGE_W];
    end else begin : g_b
      assign key_value = word_b[PAGE_W*(key-9) +: PAGE_W];
    end

    mrr_compare_tree #(.WIDTH(PAGE_W)) u_cmp (
      .a       (key_value),
      .b       (page),
      .greater (above),
      .equal   ()
    );

    assign key_pass[key] = ~above;
  end

  // --------------------------------------------------------------------------
  // Position and record bank
  // --------------------------------------------------------------------------

  logic [NODE_KEYS:0] position_hot;

  mrr_thermo_index #(.KEYS(NODE_KEYS), .INDEX_W(4)) u_index (
    .thermo  (key_pass),
    .one_hot (position_hot),
    .index   (position)
  );

  // Bank straight from the one-hot position, one level short of decoding
  always_comb begin
    bank_hot = '0;
    for (int key = 0; key <= NODE_KEYS; key++)
      bank_hot[key%4] = bank_hot[key%4] | position_hot[key];
  end

endmodule
