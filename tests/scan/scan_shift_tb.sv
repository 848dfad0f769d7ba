// ============================================================================
// scan_shift_tb.sv
// Shift test through every scan chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef LEVEL_TOP
  localparam int CHAINS = 5;
`else
  localparam int CHAINS = 1;
`endif
  localparam int MARGIN = 320;
  localparam real HALF  = 5.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // --------------------------------------------------------------------------
  // Design in shift mode
  // --------------------------------------------------------------------------

`ifdef LEVEL_TOP
  mrr_top dut (
    .clk       (clk),
    .rst_n     (1'b0),
    .reg_clk   (clk),
    .reg_rst_n (1'b0),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  mrr_slice dut (
    .clk       (clk),
    .rst_n     (1'b0),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in[0]),
    .scan_out  (scan_out[0])
  );
`endif

  // --------------------------------------------------------------------------
  // Expected lengths
  // --------------------------------------------------------------------------

  int expect_length [CHAINS];
  int longest;
  int cycles;

  initial begin
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), expect_length[c])) begin
        $display("FAIL   chain%0d  no expected length given", c);
        $fatal(1, "SCAN FAIL missing +length%0d", c);
      end
      if (expect_length[c] > longest)
        longest = expect_length[c];
    end
    cycles = longest + MARGIN;
  end

  // --------------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------------

  // A fixed head of 0011 then a 16-bit LFSR with its own seed on each chain,
  // so that every flop passes both values and both transitions
  function automatic logic pattern_bit(int chain, int cycle, ref logic [15:0] lfsr);
    logic bit_out;
    if (cycle < 4)
      return cycle >= 2;
    bit_out = lfsr[0];
    lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
    return bit_out;
  endfunction

  logic sent     [CHAINS][$];
  logic received [CHAINS][$];

  always #(HALF) clk = ~clk;

  initial begin
    logic [15:0] lfsr [CHAINS];

    for (int c = 0; c < CHAINS; c++)
      lfsr[c] = 16'hACE1 ^ (16'h1357 * (c + 1));

    // Let every clock gate latch its test enable before the first edge
    #(4 * HALF);
    @(negedge clk);

    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = pattern_bit(c, t, lfsr[c]);
        sent[c].push_back(scan_in[c]);
      end
      #(HALF - 0.5);
      for (int c = 0; c < CHAINS; c++)
        received[c].push_back(scan_out[c]);
      @(negedge clk);
    end

    report();
    $finish;
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  // Output seen before edge t carries the input of edge t - d, inverted once
  // a stage
  function automatic bit shifted_by(int chain, int delay);
    for (int t = delay; t < cycles; t++)
      if (received[chain][t] !== (sent[chain][t - delay] ^ delay[0]))
        return 0;
    return 1;
  endfunction

  task automatic report();
    int failures = 0;
    string figures = "";

    for (int c = 0; c < CHAINS; c++) begin
      int expected = expect_length[c];
      int measured = -1;
      int unknown  = 0;
      int first_x  = -1;
      int ones     = 0;
      int zeros    = 0;
      int errors   = 0;

      for (int t = expected; t < cycles; t++) begin
        if ($isunknown(received[c][t])) begin
          unknown++;
          if (first_x < 0)
            first_x = t;
        end else if (received[c][t]) begin
          ones++;
        end else begin
          zeros++;
        end
        if (received[c][t] !== (sent[c][t - expected] ^ expected[0]))
          errors++;
      end

      for (int d = 1; d <= cycles - MARGIN / 2 && measured < 0; d++)
        if (shifted_by(c, d))
          measured = d;

      if (errors == 0) begin
        $display("pass   chain%0d  length %0d, %0d bits out as shifted in, inverted %0d times",
                 c, expected, cycles - expected, expected);
      end else begin
        failures++;
        $display("FAIL   chain%0d  expected length %0d, measured %s, %0d of %0d bits wrong, %0d ones %0d zeros%s",
                 c, expected, measured < 0 ? "none" : $sformatf("%0d", measured),
                 errors, cycles - expected, ones, zeros,
                 unknown ? $sformatf(", %0d X from cycle %0d", unknown, first_x) : "");
      end
      figures = {figures, $sformatf(" chain%0d=%s", c, measured < 0 ? "none" : $sformatf("%0d", measured))};
    end

    if (failures) begin
      $display("SCAN FAIL %0d of %0d chains,%s", failures, CHAINS, figures);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS %0d chains,%s", CHAINS, figures);
  endtask

endmodule
