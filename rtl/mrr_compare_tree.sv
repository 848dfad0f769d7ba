// ============================================================================
// mrr_compare_tree.sv
// Unsigned compare from two-bit cells and a select tree
// ============================================================================

module mrr_compare_tree #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic             greater,
  output logic             equal
);

  // --------------------------------------------------------------------------
  // Tree shape
  // --------------------------------------------------------------------------

  localparam int CELLS = WIDTH / 2;

  function automatic int level_count(input int cells);
    int levels;
    int remaining;
    levels    = 0;
    remaining = cells;
    while (remaining > 1) begin
      remaining = (remaining + 1) / 2;
      levels    = levels + 1;
    end
    return levels;
  endfunction

  function automatic int width_at(input int cells, input int level);
    int remaining;
    remaining = cells;
    for (int step = 0; step < level; step++)
      remaining = (remaining + 1) / 2;
    return remaining;
  endfunction

  localparam int LEVELS = level_count(CELLS);

  // Index 0 of each level is the least significant group
  logic [CELLS-1:0] greater_at [LEVELS+1];
  logic [CELLS-1:0] differ_at  [LEVELS+1];

  // --------------------------------------------------------------------------
  // Two-bit cells
  // --------------------------------------------------------------------------

  for (genvar group = 0; group < CELLS; group++) begin : g_cell
    mrr_compare_cell u_cell (
      .a       (a[2*group+:2]),
      .b       (b[2*group+:2]),
      .greater (greater_at[0][group]),
      .differ  (differ_at[0][group])
    );
  end

  // --------------------------------------------------------------------------
  // Select tree, upper group first
  // --------------------------------------------------------------------------

  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int INPUTS = width_at(CELLS, level - 1);

    for (genvar pair = 0; pair < INPUTS / 2; pair++) begin : g_pair
      assign greater_at[level][pair] = greater_at[level-1][2*pair+1]
                                     | (~differ_at[level-1][2*pair+1] & greater_at[level-1][2*pair]);
      assign differ_at[level][pair]  = differ_at[level-1][2*pair+1] | differ_at[level-1][2*pair];
    end

    if (INPUTS % 2 == 1) begin : g_pass
      assign greater_at[level][INPUTS/2] = greater_at[level-1][INPUTS-1];
      assign differ_at[level][INPUTS/2]  = differ_at[level-1][INPUTS-1];
    end

    if (width_at(CELLS, level) < CELLS) begin : g_unused
      assign greater_at[level][CELLS-1:width_at(CELLS, level)] = '0;
      assign differ_at[level][CELLS-1:width_at(CELLS, level)]  = '0;
    end
  end

  assign greater = greater_at[LEVELS][0];
  assign equal   = ~differ_at[LEVELS][0];

endmodule
