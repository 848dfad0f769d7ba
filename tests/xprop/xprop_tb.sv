// ============================================================================
// xprop_tb.sv
// Control outputs known after the shortest reset
// ============================================================================

`timescale 1ns/1ps

module xprop_tb;

  localparam real CLK_HALF     = 0.4705;
  localparam real REG_HALF     = 2.5;
  localparam int  RST_CYCLES   = 16;
  localparam int  REG_RST      = 4;
  localparam int  SYNC_EDGES   = 2;
  localparam int  TRAFFIC      = 120;
  localparam int  ACK_TIMEOUT  = 40;

  logic clk     = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n     = 1'b0;
  logic reg_rst_n = 1'b0;

  logic [3:0]  req_valid  = '0;
  logic [47:0] req_addr   [4];
  logic [1:0]  req_op     [4];
  logic [9:0]  req_tenant [4];
  logic [9:0]  req_tag    [4];
  logic [3:0]  rsp_credit = '0;
  wire  [3:0]  req_ready;
  wire  [3:0]  rsp_valid;
  wire  [9:0]  rsp_tag      [4];
  wire  [1:0]  rsp_status   [4];
  wire  [11:0] rsp_endpoint [4];

  logic        reg_req   = 1'b0;
  logic        reg_we    = 1'b0;
  logic [15:0] reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [4:0]  scan_out;

  always #(CLK_HALF) clk = ~clk;
  always #(REG_HALF) reg_clk = ~reg_clk;

  // --------------------------------------------------------------------------
  // Design, RTL or netlist
  // --------------------------------------------------------------------------

  mrr_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (5'b0),
    .scan_out        (scan_out),
    .req0_valid      (req_valid[0]),
    .req0_ready      (req_ready[0]),
    .req0_addr       (req_addr[0]),
    .req0_op         (req_op[0]),
    .req0_tenant     (req_tenant[0]),
    .req0_tag        (req_tag[0]),
    .rsp0_valid      (rsp_valid[0]),
    .rsp0_tag        (rsp_tag[0]),
    .rsp0_status     (rsp_status[0]),
    .rsp0_endpoint   (rsp_endpoint[0]),
    .rsp0_credit     (rsp_credit[0]),
    .req1_valid      (req_valid[1]),
    .req1_ready      (req_ready[1]),
    .req1_addr       (req_addr[1]),
    .req1_op         (req_op[1]),
    .req1_tenant     (req_tenant[1]),
    .req1_tag        (req_tag[1]),
    .rsp1_valid      (rsp_valid[1]),
    .rsp1_tag        (rsp_tag[1]),
    .rsp1_status     (rsp_status[1]),
    .rsp1_endpoint   (rsp_endpoint[1]),
    .rsp1_credit     (rsp_credit[1]),
    .req2_valid      (req_valid[2]),
    .req2_ready      (req_ready[2]),
    .req2_addr       (req_addr[2]),
    .req2_op         (req_op[2]),
    .req2_tenant     (req_tenant[2]),
    .req2_tag        (req_tag[2]),
    .rsp2_valid      (rsp_valid[2]),
    .rsp2_tag        (rsp_tag[2]),
    .rsp2_status     (rsp_status[2]),
    .rsp2_endpoint   (rsp_endpoint[2]),
    .rsp2_credit     (rsp_credit[2]),
    .req3_valid      (req_valid[3]),
    .req3_ready      (req_ready[3]),
    .req3_addr       (req_addr[3]),
    .req3_op         (req_op[3]),
    .req3_tenant     (req_tenant[3]),
    .req3_tag        (req_tag[3]),
    .rsp3_valid      (rsp_valid[3]),
    .rsp3_tag        (rsp_tag[3]),
    .rsp3_status     (rsp_status[3]),
    .rsp3_endpoint   (rsp_endpoint[3]),
    .rsp3_credit     (rsp_credit[3]),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata)
  );

  // --------------------------------------------------------------------------
  // Watch of the control outputs
  // --------------------------------------------------------------------------

  // Each clock's outputs are looked at on its falling edge, from the first
  // rising edge after its synchronised reset has ended
  bit core_watch = 0;
  bit port_watch = 0;

  int core_samples = 0;
  int port_samples = 0;
  int ready_x [4];
  int valid_x [4];
  real ready_first [4];
  real valid_first [4];
  int ack_x = 0;
  real ack_first = 0.0;
  int status_x = 0;
  int answered [4];
  int accepted [4];

  initial
    for (int i = 0; i < 4; i++) begin
      ready_x[i] = 0;
      valid_x[i] = 0;
      answered[i] = 0;
      accepted[i] = 0;
    end

  always @(negedge clk)
    if (core_watch) begin
      core_samples++;
      for (int i = 0; i < 4; i++) begin
        if ($isunknown(req_ready[i])) begin
          if (ready_x[i] == 0)
            ready_first[i] = $realtime;
          ready_x[i]++;
        end
        if ($isunknown(rsp_valid[i])) begin
          if (valid_x[i] == 0)
            valid_first[i] = $realtime;
          valid_x[i]++;
        end
        if (rsp_valid[i] === 1'b1) begin
          answered[i]++;
          if ($isunknown(rsp_status[i]) || $isunknown(rsp_tag[i]))
            status_x++;
        end
      end
    end

  always @(negedge reg_clk)
    if (port_watch) begin
      port_samples++;
      if ($isunknown(reg_ack)) begin
        if (ack_x == 0)
          ack_first = $realtime;
        ack_x++;
      end
    end

  // --------------------------------------------------------------------------
  // Resets of the shortest length
  // --------------------------------------------------------------------------

  initial begin
    repeat (RST_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (SYNC_EDGES + 1) @(posedge clk);
    @(negedge clk);
    core_watch = 1;
  end

  initial begin
    repeat (REG_RST) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    wait (rst_n === 1'b1);
    repeat (SYNC_EDGES + 1) @(posedge reg_clk);
    @(negedge reg_clk);
    port_watch = 1;
  end

  // --------------------------------------------------------------------------
  // Lookups before the table is loaded
  // --------------------------------------------------------------------------

  initial
    for (int i = 0; i < 4; i++) begin
      req_addr[i]   = '0;
      req_op[i]     = '0;
      req_tenant[i] = '0;
      req_tag[i]    = '0;
    end

  // Credits come back two cycles after each response
  logic [3:0] credit_due [2];
  initial begin
    credit_due[0] = '0;
    credit_due[1] = '0;
  end
  always @(posedge clk) begin
    rsp_credit    <= credit_due[1];
    credit_due[1] <= credit_due[0];
    credit_due[0] <= rsp_valid & {4{core_watch}};
  end

  task automatic offer_lookups();
    int unsigned seed = 32'h5EED;
    for (int cycle = 0; cycle < TRAFFIC; cycle++) begin
      @(posedge clk);
      for (int i = 0; i < 4; i++)
        if (req_valid[i] && req_ready[i] === 1'b1)
          accepted[i]++;
      #0.1;
      for (int i = 0; i < 4; i++)
        if (!req_valid[i] || req_ready[i] === 1'b1) begin
          req_valid[i]  = ($urandom(seed + cycle * 4 + i) % 4) != 0;
          req_addr[i]   = {$urandom(seed + 17 * cycle + i), $urandom(seed + 29 * cycle + i)};
          req_op[i]     = $urandom(seed + 31 * cycle + i);
          req_tenant[i] = $urandom(seed + 37 * cycle + i);
          req_tag[i]    = cycle;
        end
    end
    @(negedge clk);
    req_valid = '0;
  endtask

  // --------------------------------------------------------------------------
  // Register read
  // --------------------------------------------------------------------------

  logic [31:0] id_word;
  bit id_done = 0;

  task automatic register_read(logic [15:0] address, output logic [31:0] data, output bit done);
    done = 0;
    @(posedge reg_clk);
    reg_addr = address;
    reg_we   = 1'b0;
    reg_req  = 1'b1;
    for (int wait_cycles = 0; wait_cycles < ACK_TIMEOUT; wait_cycles++) begin
      @(posedge reg_clk);
      if (reg_ack === 1'b1) begin
        data = reg_rdata;
        done = 1;
        break;
      end
    end
    reg_req = 1'b0;
    for (int wait_cycles = 0; wait_cycles < ACK_TIMEOUT && reg_ack !== 1'b0; wait_cycles++)
      @(posedge reg_clk);
  endtask

  // --------------------------------------------------------------------------
  // Sequence and verdict
  // --------------------------------------------------------------------------

  initial begin
    logic [31:0] status_word;
    bit status_done;
    int failures;

    failures = 0;
    wait (core_watch && port_watch);
    fork
      offer_lookups();
      begin
        register_read(16'h0000, id_word, id_done);
        register_read(16'h000C, status_word, status_done);
      end
    join
    repeat (30) @(posedge clk);

    for (int i = 0; i < 4; i++) begin
      if (ready_x[i] == 0)
        $display("pass   req%0d_ready   known in %0d cycles", i, core_samples);
      else begin
        failures++;
        $display("FAIL   req%0d_ready   X in %0d of %0d cycles, first at %0.3f ns", i, ready_x[i], core_samples, ready_first[i]);
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (valid_x[i] == 0)
        $display("pass   rsp%0d_valid   known in %0d cycles", i, core_samples);
      else begin
        failures++;
        $display("FAIL   rsp%0d_valid   X in %0d of %0d cycles, first at %0.3f ns", i, valid_x[i], core_samples, valid_first[i]);
      end
    end
    if (ack_x == 0)
      $display("pass   reg_ack      known in %0d reg_clk cycles", port_samples);
    else begin
      failures++;
      $display("FAIL   reg_ack      X in %0d of %0d reg_clk cycles, first at %0.3f ns", ack_x, port_samples, ack_first);
    end

    $display("info   lookups      accepted %0d %0d %0d %0d, answered %0d %0d %0d %0d, %0d answers with X in status or tag",
             accepted[0], accepted[1], accepted[2], accepted[3],
             answered[0], answered[1], answered[2], answered[3], status_x);
    $display("info   registers    ID %s, STATUS %s",
             id_done ? $sformatf("0x%08h", id_word) : "no acknowledge",
             status_done ? $sformatf("0x%08h", status_word) : "no acknowledge");

    if (failures) begin
      $display("XPROP FAIL %0d of 9 control outputs unknown after reset", failures);
      $fatal(1, "control outputs unknown after reset");
    end
    $display("XPROP PASS 9 control outputs known over %0d clk and %0d reg_clk cycles", core_samples, port_samples);
    $finish;
  end

endmodule
