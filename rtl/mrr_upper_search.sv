// ============================================================================
// mrr_upper_search.sv
// Flop keys of the upper levels, K1 and K2
// ============================================================================

module mrr_upper_search
  import mrr_pkg::*;
(
  input  logic                          clk,
  input  logic                          test_mode,

  input  logic [PAGE_W-1:0]             key_data,
  input  logic                          slot0_write,
  input  logic [ROOT_KEYS:1]            root_write,
  input  logic [FANOUT*ROOT_KEYS-1:0]   second_write,

  input  logic [PAGE_W-1:0]             page,

  output logic                          below_slot0,
  output logic [NODE_W-1:0]             node
);

  localparam int LEVEL_W = NODE_W / 2;

  // --------------------------------------------------------------------------
  // Slot 0 base
  // --------------------------------------------------------------------------

  logic              slot0_clk;
  logic [PAGE_W-1:0] slot0_key;
  logic              slot0_above;

  mrr_clock_gate u_slot0_gate (
    .clk       (clk),
    .enable    (slot0_write),
    .test_mode (test_mode),
    .gated_clk (slot0_clk)
  );

  always_ff @(posedge slot0_clk) begin
    slot0_key <= key_data;
  end

  mrr_compare_tree #(.WIDTH(PAGE_W)) u_slot0_cmp (
    .a       (slot0_key),
    .b       (page),
    .greater (slot0_above),
    .equal   ()
  );

  // --------------------------------------------------------------------------
  // Root keys
  // --------------------------------------------------------------------------

  logic [ROOT_KEYS:1] root_pass;

  for (genvar key = 1; key <= ROOT_KEYS; key++) begin : g_root
    logic              key_clk;
    logic [PAGE_W-1:0] key_q;
    logic              above;

    mrr_clock_gate u_gate (
      .clk       (clk),
      .enable    (root_write[key]),
      .test_mode (test_mode),
      .gated_clk (key_clk)
    );

    always_ff @(posedge key_clk) begin
      key_q <= key_data;
    end

    mrr_compare_tree #(.WIDTH(PAGE_W)) u_cmp (
      .a       (key_q),
      .b       (page),
      .greater (above),
      .equal   ()
    );

    assign root_pass[key] = ~above;
  end

  // --------------------------------------------------------------------------
  // Second-level keys
  // --------------------------------------------------------------------------

  logic [ROOT_KEYS:1] second_pass [FANOUT];

  for (genvar parent = 0; parent < FANOUT; parent++) begin : g_second
    for (genvar key = 1; key <= ROOT_KEYS; key++) begin : g_key
      logic              key_clk;
      logic [PAGE_W-1:0] key_q;
      logic              above;

      mrr_clock_gate u_gate (
        .clk       (clk),
        .enable    (second_write[parent*ROOT_KEYS+key-1]),
        .test_mode (test_mode),
        .gated_clk (key_clk)
      );

      always_ff @(posedge key_clk) begin
        key_q <= key_data;
      end

      mrr_compare_tree #(.WIDTH(PAGE_W)) u_cmp (
        .a       (key_q),
        .b       (page),
        .greater (above),
        .equal   ()
      );

      assign second_pass[parent][key] = ~above;
    end
  end

  // --------------------------------------------------------------------------
  // K1 result register
  // --------------------------------------------------------------------------

  logic [ROOT_KEYS:1] root_pass_q;
  logic [ROOT_KEYS:1] second_pass_q [FANOUT];

  always_ff @(posedge clk) begin
    below_slot0 <= slot0_above;
    root_pass_q <= root_pass;
    for (int parent = 0; parent < FANOUT; parent++)
      second_pass_q[parent] <= second_pass[parent];
  end

  // --------------------------------------------------------------------------
  // K2 select
  // --------------------------------------------------------------------------

  logic [ROOT_KEYS:0]   root_hot;
  logic [LEVEL_W-1:0]   root_index;
  logic [ROOT_KEYS:1]   second_row;
  logic [LEVEL_W-1:0]   second_index;

  mrr_thermo_index #(.KEYS(ROOT_KEYS), .INDEX_W(LEVEL_W)) u_root_index (
    .thermo  (root_pass_q),
    .one_hot (root_hot),
    .index   (root_index)
  );

  always_comb begin
    second_row = '0;
    for (int parent = 0; parent < FANOUT; parent++)
      second_row = second_row | ({ROOT_KEYS{root_hot[parent]}} & second_pass_q[parent]);
  end

  mrr_thermo_index #(.KEYS(ROOT_KEYS), .INDEX_W(LEVEL_W)) u_second_index (
    .thermo  (second_row),
    .one_hot (),
    .index   (second_index)
  );

  assign node = NODE_W'(root_index * FANOUT + second_index);

endmodule
